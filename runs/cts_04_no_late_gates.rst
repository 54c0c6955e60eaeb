Clock tree 04: no gate on a late port-driven enable
===================================================

Placement 13 is commit 61583e4, in which no clock gate takes an enable
from a port late in the cycle: the output FIFO's spare and output
registers hold by a select, the 64x256 write-data registers load in
every cycle, and a skid entry's gate only asks that the entry be free.
Its global placement diverged like placements 11 and 12, and repair
ended at -30 ps on the FIFO's spare register, whose select now follows
`out_ready`::

   [WARNING GPL-0999] Revert to iter: 2025 overflow: 0.215 HPWL: 1621868306
       0* | ... |  -91.197 | ... | u_out_fifo.spare_data[403]/D
    final | ... |  -30.330 | ... | u_out_fifo.spare_data[455]/D

The clock tree ran with the hooks of commit 3818630, in which every gate
is an ICGx4. There are fewer gates now, and no enable misses::

   Clock gates: 277, clones added: 339
       0* | ... |  -84.304 | ... | u_out_fifo.spare_data[107]/D
    final | ... |  -75.394 | ... | u_out_fifo.word_count[7]/D
   [INFO RSZ-0032] Inserted 9748 hold buffers.
    final | ... |   10.001 | ... | u_stage.g_skid[3].data_q[118]/SI

The project's checks on `4_cts.odb`, on placement parasitics with the
platform's clock-wire estimate of 51 ohm/um (the tree was built for M5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 12, clock tree 03
     - Placement 13, clock tree 04
   * - WNS at placement
     - -8.9 ps
     - -28.1 ps
   * - flow's setup after repair
     - -186 ps
     - -75 ps
   * - flow's hold after repair, FF
     - -37.3 ps
     - +10.0 ps (margin met)
   * - worst clock slew, SS func
     - 157.8 ps
     - 107.9 ps (58 leaf-buffer inputs over 80 ps)
   * - flop skew at FF
     - 112.6 ps
     - 133.1 ps
   * - hold cells
     - 10,359 (3.81%)
     - 9,748 (3.60%)
   * - macros in the 40 to 60 ps window at FF
     - 0 of 24
     - 0 of 24

Setup is now a matter of skew, not of gate enables. With the clocks
propagated at SS, 1,437 endpoints fail, led by the staging write-data
registers (643), the FIFO spare register (511) and the lane registers,
and the ungated write-data registers are the latest sinks of the tree
(572 ps at SS, against 401 ps for the earliest flops). The tree's
latency spread, its leaf-buffer slews and the macro window are the
next work. Placement 13 was not routed.

Clock tree 05 tried to keep the tree balanced: the same placement, the
tree builder buffering its wires every 60 um while it builds
(`-distance_between_buffers 60`), and no repeaters added after it. The
leaf nets were then left long, and the tree was far worse::

   worst clock slew 335.9 ps, 232 pins over 80 ps       (SS func)
   core_clk flops: insertion 416.4 to 610.0 ps, skew 193.6 ps   (SS)

Both changes were taken back. The flow's repair after tree 05 ended at
-70 ps with 11,056 hold cells, against -75 ps and 9,748 after tree 04.

Clock tree 06 added `-obstruction_aware`, since the buffers that the
tree builder moves off the macro columns leave the long leaf nets. The
tool reports the option as obsolete, and the tree and repair came out
exactly as in tree 04::

   [WARNING CTS-0128] -obstruction_aware is obsolete.
    final | ... |  -75.394 | ... | u_out_fifo.word_count[7]/D
