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
A0's whole `signoff run` was started on 10 jobs beside the project's
own checks, since the B0 chain could not end within the session. That
run was cut short by the end of the session, so the whole run was made
again (`signoff run signoff/prw.toml -j 6 --record`, 1 h 41 min, on the
checkout of commit 725d6ae, whose flow inputs are those of c03f52c). It
ends::

   OPEN  rtl          4 of 6 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 313 pins over; worst g_lane[1].u_rotator.lane_data[448]$_DFF_P_/D 0.2785 ns (at most 0.15)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.052085 ns (at least 0), pb_rsp_data[331] to u_stage.g_bank[0].g_half[1].u_staging.write_data[75]$_DFF_P_/D; 252 of 42406 endpoints miss, by 3.14 ns in all
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.078203 ns (at most 0.05), u_out_fifo.out_data[452]$_DFFE_PP_/CLK at 0.5512, mean 0.473; 346 of 5711 port registers over
   SIGNOFF OPEN prw (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss stands in `signoff/pending`, so the verdict is SIGNOFF OPEN
(database 15 read SIGNOFF FAIL on its unlisted port skew). The worst
setup path leaves the input buffers into an OA21 gate that drives 31 fF
and slews at 186 ps, and the next is out_ready into the output FIFO's
word count through 17 gates that are all SLVT already, captured 73 ps
earlier than the port's reference register.

.. list-table::
   :header-rows: 1

   * - Check
     - Database 15
     - Database 16
   * - setup at SS in func
     - -47.8 ps on 230 endpoints, TNS -2.5 ns
     - -52.1 ps on 252 of 42,406 endpoints, TNS -3.14 ns
   * - hold, both modes, every corner
     - -9.1 ps at FF on 16 endpoints
     - passed, +0.4 ps at FF
   * - data pins over 150 ps at SS, TT, FF
     - 240, 134, 126 (worst 506.3 ps)
     - 313, 126, 118 (worst 278.5 ps at SS)
   * - port-register skew at SS, TT, FF
     - 82.7, 65.7, 55.9 ps
     - 78.2, 62.4, 53.7 ps (346 of 5,711 registers over at SS)
   * - clock slew at every tree pin (`make check-clock-slew`)
     - 82.8 ps at SS, failed
     - 66.3 ps at SS, 65.0 at TT, 63.9 at FF, passed
   * - flop skew at SS / FF, macros inside their window at FF (`make check-clock-tree`)
     - 143.7 / 113.3 ps, 9 of 24
     - 138.8 / 90.5 ps, 11 of 24, failed
   * - utilization (`make check-floorplan`)
     - 60.9%, failed
     - 60.9%, failed
   * - SLVT share (`make check-vt`), hold cells (`make check-hold-buffers`)
     - 5.73%, 2.79%
     - 5.50%, 3.56% of the cell area (10,489 cells)
   * - static drop on VDD / VSS
     - 2.62% / 2.31%
     - 2.31% / 2.28%
   * - power at TT on the sign-off workload
     - 250.3 mW
     - 249.2 mW
   * - synthesized cells, placed cells
     - 122,059, 157,960 without taps
     - 123,617, 161,337
   * - B0 gap (`make b0-gap`)
     - 1,560 cells
     - 1,506 cells (100 delay cells, 1,406 buffers or resizes), passed
   * - rtl check (listed as a fault of the check)
     - 10,042 of 19,014 registers
     - 10,035 of 19,014 registers, 124 of 4,536 macro inputs

Lock, size, design, placement, structure, the bench (16 of 16),
coverage, equivalence (6 of 6), crossings (7 of 7), the grid, the
gate-level bench (24 of 24), macros, LVS, parasitics, corners, power,
mutants, the static drop, DRC (166 of 828 windows), routing, sdc,
constrained, exceptions and the goals pass. The scan shift simulation
(16 of 16 chains) and the four-state reset check pass. The flow's
figures were recorded in `runs/signoff.csv`.

The B0 ECO on this database is ECO 07 (`eco_07_b0_on_database_16.rst`).
