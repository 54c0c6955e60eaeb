Routed database 13: make signoff from a clean checkout of commit 0b36558
=========================================================================

`make signoff NUM_CORES=8` ran on a fresh checkout of commit 0b36558,
with `build/` linked to an empty folder. It carries what database 12
did not: the output FIFO's spare register select (commit 0c88fa0), the
routability rounds stopped at 1.30 (commit 728bba0) and the repair of
the raw reset inputs in shift. The flow took 2 h 23 min from synthesis
to GDS, and the sign-off steps 2 h 7 min more (4 h 30 min in all). Of
its 19 steps 13 passed; A0's and B0's sign-off runs, `make
check-floorplan`, `make check-clock-tree` on both revisions and `make
b0-gap` failed, as below. The B0 ECO on this database is ECO 04
(`eco_04_b0_on_database_13.rst`). `make handoff-a0` and `make
handoff-b0` then built the views of both revisions in the same checkout
(559 and 561 s), and each view was read back by the tool that uses it.

Flow
----

Global placement converged at iteration 1,034. The main global route
left 131 overflowing tracks, with setup at -116.9 ps before repair,
against -75.7 ps on global route 12b's netlist and floorplan. The
leading groups there were the planner's head copy into lane 1's payload
word (-115.7 ps) and `pb_rsp_beat[0]` into the four staging write-data
groups (-80.5 to -100.3 ps). The run does not tell which of the two
changes since then moved them.

The repair on the global route::

   [INFO RSZ-0034] Found 3095 slew violations.
   [INFO RSZ-0038] Inserted 5078 buffers in 2582 nets.
       final |      75 |     687 |      111 |      8 |    89 |    +0.0% | -104.502 |    -8833.9 |   -78929.5 |   2013 | ...
   [INFO RSZ-0046] Found 663 endpoints with hold violations.
   Total          8836353       3541251           40.08%             7 /  1 / 106
   worst slack max -94.85
   worst slack min -2.00
   tns max -61472.48

The detailed route reached no violation in its sixth pass, in 33 min on
14 threads (28.2 GB)::

   [INFO DRT-0199]   Number of violations = 45794.
   [INFO DRT-0199]   Number of violations = 8143.
   [INFO DRT-0199]   Number of violations = 6094.
   [INFO DRT-0199]   Number of violations = 171.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

A0 sign-off
-----------

The whole `signoff run signoff/prw.toml -j 4 --record`::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 157 pins over; worst _108445_/B 0.3752 ns (at most 0.15)
   OPEN  slack        29 of 36 items passed
           fail setup/func/SS: -0.12785 ns (at least 0), pb_rsp_valid to u_stage.g_bank[1].g_half[0].u_staging.write_data[191]$_DFF_P_/D; 1879 of 42449 endpoints miss, by 74.17 ns in all
           fail hold/func/FF: -0.007618 ns (at least 0), u_stage.g_skid[1].data_q[204]$_DFF_P_/QN to u_stage.g_bank[0].g_half[0].u_staging.write_data[192]$_DFF_P_/SI; 52 of 42445 endpoints miss, by 0.1076 ns in all
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  rtl          4 of 6 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row prw:routing: remove the row
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL prw (not signed off): 24 passed; failed: routing; open: rtl, slack, electrical

The router left no marker and the routing check found none, so the run
fails only on the pending row written for database 12, which is now
removed. LVS, DRC (on its sampled windows), the clocks check with port
skew (49.5 ps at the worst corner) and the drop (2.32% on VDD, 2.39% on
VSS) pass. Hold at SS and TT misses by 0.3 and 1.3 ps on one scan input
of a lane register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 08 (release 1.0)
     - Database 12
     - Database 13
   * - setup at SS, func
     - -152.6 ps, 3,191 endpoints
     - -57.5 ps, 733 endpoints
     - -127.9 ps, 1,879 endpoints, TNS -74.2 ns
   * - hold at FF
     - -26.6 ps, 554 endpoints
     - -4.2 ps, 16 endpoints
     - -7.6 ps, 52 endpoints (staging write-data scan inputs)
   * - data pins over 150 ps at SS
     - 1,878, worst 340.1 ps
     - 98, worst 448.8 ps
     - 157, worst 375.2 ps (the `test_mode` net)
   * - router markers, LVS, DRC
     - 6; 3 shorts; 8 markers
     - 1; clean; passed
     - 0; clean; passed
   * - clock slew, SS / TT / FF (`make check-clock-slew`)
     - 114.5 ps at SS
     - 58.0 / 55.2 / 55.5 ps
     - 67.4 / 60.4 / 58.5 ps, none over 80 ps
   * - flop skew at SS / FF (`make check-clock-tree`)
     - 124.5 / 92.7 ps
     - 84.8 / 57.9 ps
     - 88.1 / 58.1 ps
   * - macros inside their window at FF
     - 1 of 24
     - 13 of 24
     - 5 of 24
   * - SLVT share, hold-buffer area
     - 5.65%, 2.60%
     - 6.04%, 2.41%
     - 6.14%, 2.59%
   * - utilization (`make check-floorplan`)
     - 59.4%
     - not checked
     - 60.1%, over the check's 60%
   * - B0 gap (`make b0-gap`)
     - 12,692 cells
     - 2,512 cells
     - 2,717 cells (234 hold endpoints, 2,483 data nets)
   * - power at the sign-off workload
     - 245.7 mW
     - 245.6 mW
     - 247.8 mW

The run's own `make b0-gap` used the report of commit 0b36558 and
predicted 8,739 cells (6,256 hold endpoints). The figure above is the
report of commit 50acedc on the same database and extraction.

Causes left
-----------

- Setup: the worst path runs from the `pb_rsp_valid` pin (x = 216 um,
  north edge) to a write-data register of staging bank 1 half 0 at its
  macro's pin edge (x = 230.7 um, y = 90.7 um), 133 um south of the pin
  row. Its input buffer stood 45 um east of the pin (55 ps on the port
  net, 118 ps of slew), the bank select went east of the staging
  column and back through four buffers, the mux sits near the pins
  (y = 203 um), and its last buffer, 89 um north of the register,
  drives 31 fF to it (52 ps of wire, 163 ps of slew). The capture
  clock arrives 57 ps before the register that the input delay is
  referred to. Input buffers are placed at their pins since commit
  4f9d0e8 (placement 19).
- Electrical: the `test_mode` inverter's net (375.2 ps), skipped by the
  resizer as a constant net; freed for the slew repair since commit
  7d4a302 (global route 13). The rest, up to 259.6 ps, sit at lane,
  skid and wrapper registers.
- Hold: the 52 endpoints at FF are scan inputs of the staging
  write-data registers, fed from the skid registers. The flow times
  them in func with `scan_en` free and closed them there, and the full
  route and the detailed route took the last 10 ps.
- Utilization: the repair buffers raise the routed cell area to
  60.1% with the macros, where `make check-floorplan` holds it to 50 to
  60%.
- Macro clock windows: 19 macros lie outside 40 to 60 ps at FF, most
  with their wrapper registers late (up to +93 ps), against 11 on
  database 12.
