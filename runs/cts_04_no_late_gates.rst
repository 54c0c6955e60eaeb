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

Clock tree 07 kept the repeaters and then balanced the leaves: every
core_clk leaf buffer that drives registers and arrived early against
the 95th percentile of the leaves at SS got BUFx4 stages in front of
it::

   Leaf balance: 2434 leaves from 392.6 to 526.0 ps at SS, target 489.1 ps, 3606 stages added

It was worse on every count than tree 04, and was taken back. The
early leaves were mostly capture points that the late launches needed:

.. list-table::
   :header-rows: 1

   * - Figure, flow's repair
     - Clock tree 04
     - Clock tree 07
   * - setup before repair
     - -84 ps, 1,694 endpoints
     - -97 ps, 1,792 endpoints
   * - setup after repair
     - -75 ps, TNS -40.0 ns
     - -86 ps, TNS -50.3 ns
   * - hold cells
     - 9,748, all repaired
     - 11,051, -38.7 ps left
