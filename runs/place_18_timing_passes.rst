Placement 18: the placer's timing passes
========================================

Global placement of database 10 (commit cc87e91) diverged after its
second timing pass, as database 09's did, and went back to a snapshot
at 21.5% overflow::

   [INFO GPL-0101]    Iter: 2345, overflow: 0.193, keep resizer changes at: 1, HPWL: 1922852155
   [INFO RSZ-0038] Inserted 10707 buffers in 5291 nets.
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 36381, deleted: 29338
        2380 |   0.1407 |  2.163657e+06 |   +9.58% |  9.26e-06 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.110379, HPWL increase: 25.4656%.
   [WARNING GPL-0999] Revert to iter: 2347 overflow: 0.215 HPWL: 1915034698

The settings of placement 15 calm the density penalty, but the second
timing pass still replaces about 29,000 buffers at 19% overflow, close
to the end of the placement. Two settings that act on that pass were
tried on the same floorplan and netlist, each on 4 threads beside the
flow run, through the resize step, and compared with database 10's own
placement (8 threads).

* Placement 18b moves the second pass to 35% overflow
  (`-timing_driven_net_reweight_overflow {64 35}`), so that the
  placement has longer to settle after it.
* Placement 18d keeps neither pass's buffers (`GPL_KEEP_OVERFLOW=0`),
  so the passes weight nets but leave the netlist alone, and the
  resize step buffers the placed design.

Results
-------

Both converged. Placement 18b never ran its second pass: the
routability passes went back to their snapshot each time and the
overflow crossed 35% only in the last stretch, after which the placer
ran no timing pass. Placement 18d ran both passes virtually and ended
at iteration 1,606. Neither placement is usable, since the repair at
placement then starts far behind::

   18b  [INFO RSZ-0094] Found 4281 endpoints with setup violations.
        worst slack max -86.41
   18d  [INFO RSZ-0038] Inserted 34120 buffers in 7109 nets.
        [INFO RSZ-0094] Found 11380 endpoints with setup violations.
        worst slack max -1400.09

In placement 18d the repair began at -2,738.5 ps on an output FIFO
write-data register. The placer had weighted the nets without the
buffers that the resize step then put on them, and the long nets that
those buffers serve were never pulled together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 10
     - 18b
     - 18d
   * - final overflow
     - 21.5%, diverged
     - 9.9%
     - 10.0%
   * - iterations
     - 2,380
     - 2,391
     - 1,606
   * - timing passes kept
     - 2
     - 1
     - 0
   * - global placement, wall time
     - 16.2 min (8 threads)
     - 13.4 min (4 threads)
     - 17.9 min (4 threads)
   * - setup after the repair at placement
     - -0.12 ps, TNS -0.14 ns
     - -86.4 ps, TNS -41.7 ns
     - -1,400.1 ps, TNS -5,690.7 ns

Both are rejected, and the flow keeps the stock passes with the
settings of placement 15. The divergence therefore stays, and with it
a placement that depends on where the snapshot falls.

The wrapper placement script took about 200 s of every global
placement (203 s here, 198 s in CI), since each register walked every
full row of its strip again. It now skips a row that a register of its
width has already found full and places the same registers at the same
sites (compared site by site on database 09's floorplan) in 21 s.
