Detailed route 16: the RTL with the intake status and return-credit repairs
==========================================================================

`make signoff NUM_CORES=8` started on a fresh checkout of commit c03f52c,
with `build/` linked to an empty folder. Commit c03f52c is the first RTL
change since database 15. The intake's `bad_length` term is gated by
opcode not 3 and covers a delete over 256 bytes, and the staging tile's
return-credit register now takes this cycle's writes through a 4:1 mux on
the planner's read enables, so a credit goes out in the cycle after its
beat is written instead of two cycles after. The flow and its settings
are those of database 15.

During the repair on the global route the checkout moved to commit
5d6f25c. Its changes from c03f52c are the testbench (the status and
three-cycle throughput tests and the credits test's window), the bench
list in `design.json`, the documents, a comment in `flow/grt_repair.tcl`
and the reason texts of the reset crossings. No input of the flow
changed, so the database is that of c03f52c, and the sign-off steps ran
with the testbench of 5d6f25c.

Flow
----

Global placement converged at iteration 851 (database 15: 1,108), and
the repair at placement ended at +0.7 ps with no failing endpoint. The
tree step cloned 277 clock gates into 662 more, and its repair took
setup from -151.7 to -23.8 ps and inserted 8,581 hold buffers (6,773 on
database 15).

.. list-table::
   :header-rows: 1

   * - Stage
     - Database 15
     - Database 16
   * - main global route, setup WNS / TNS
     - -92.3 ps / -21.3 ns
     - -78.9 ps / -11.4 ns
   * - main global route, overflowing tracks
     - 218 (147 on M6)
     - 53 (34 on M6)
   * - after the repair and full route, setup WNS / TNS
     - -67.7 ps / -1.4 ns
     - -37.3 ps / -1.6 ns
   * - after the repair, hold on its estimate
     - -6.8 ps
     - +3.8 ps
   * - after the repair, overflowing tracks
     - 405
     - 123 (76 on M6)

The slew repair on the global route inserted 8,530 buffers in 4,389
nets and resized 2,295 cells in about 33 minutes, against about 2.5
hours on database 15. The setup repair started from -114.9 ps and ended
at -24.0 ps on its estimate, and the hold repair inserted 1,680 buffers
to its 10 ps margin.

On the main global route the new credit path (a staging read register
through the planner's bank-free logic and read enable into
`u_stage.pb_rsp_credit`) read -10.3 ps, about 25 levels. The worst
paths there were the output FIFO's write data from lane 0 (-78.9 ps),
lane 0's payload word, the enable of skid entry 2's clock-gate clones
(-61.4 ps) and the enable of intake entry 3's clones (-52.6 ps).

Detailed route
--------------

The detailed route took 1 h 28 min on 14 threads (28.9 GB peak, 48 min
on database 15) and reached no violation in its eighth pass::

   [INFO DRT-0199]   Number of violations = 47015.
   [INFO DRT-0199]   Number of violations = 8712.
   [INFO DRT-0199]   Number of violations = 6636.
   [INFO DRT-0199]   Number of violations = 195.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

`make signoff` was stopped after the GDS, before its sign-off steps, and
A0's whole `signoff run` was started on 10 jobs, beside the project's
own checks, since the B0 chain could not end within the session. Neither
had ended when this record was written, so database 16 has no sign-off
figure here, and B0 was not built on it. Database 15 and ECO 06 remain
the latest sign-off figures, on the RTL before commit c03f52c.

The checks that ran to their end before this record was written:

.. list-table::
   :header-rows: 1

   * - Check on routed database 16
     - Result
   * - sign-off: lock, size, design, placement, structure, bench (16 of 16), coverage, equivalence (6 of 6), crossings (7 of 7), grid, gate-level bench (24 of 24), macros, LVS, parasitics, corners, power, mutants, static IR drop, DRC
     - passed
   * - sign-off: setup at SS in func
     - -52.1 ps on 252 of 42,406 endpoints, TNS -3.14 ns, led by pb_rsp_data[331] into staging bank 0's write data (database 15: -47.8 ps on 230, -2.5 ns)
   * - sign-off: hold in both modes at every corner
     - passed (database 15: -9.1 ps at FF on 16 endpoints)
   * - sign-off: data slew
     - 313 pins over 150 ps at SS (worst 278.5 ps, lane 1's rotator data), 126 at TT and 118 at FF (worst 243.7 ps, skid entry 3's clock-gate enables); database 15: 240 pins, worst 506.3 ps
   * - sign-off: rtl
     - 10,035 of 19,014 registers read as different, the fault of the check listed as `prw:rtl`
   * - clock slew at every tree pin (`make check-clock-slew`)
     - 66.3 ps at SS, 65.0 ps at TT and 63.9 ps at FF at worst, passed (database 15: 82.8 ps at SS)
   * - utilization (`make check-floorplan`)
     - 60.9%, over the check's 60%, failed (database 15: 60.9%)
   * - SLVT share (`make check-vt`)
     - 5.50% of cells, passed
   * - hold cells (`make check-hold-buffers`)
     - 10,489 cells, 3.56% of the cell area, passed (database 15: 2.79%)
   * - scan shift simulation (`make scan-sim`) and four-state reset check (`make x-check`)
     - 16 of 16 chains, and no control output unknown, passed
   * - B0 gap (`make b0-gap`)
     - 1,506 cells predicted (100 delay cells, 1,406 buffers or resizes), passed (database 15: 1,560)
   * - clock tree (`make check-clock-tree`)
     - failed at FF; its skew and macro-window figures were not read into this record

