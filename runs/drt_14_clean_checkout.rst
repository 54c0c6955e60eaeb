Routed database 14: make signoff from a clean checkout of commit 8bcbf2e
=========================================================================

`make signoff NUM_CORES=8` ran on a fresh checkout of commit 8bcbf2e,
with `build/` linked to an empty folder. It carries the three flow
changes that database 13 did not: `test_mode` freed for the slew repair
on the global route, data nets repaired to 90 ps there, and each input
port's buffer placed at its pin before the repair at placement. The RTL
is that of database 13. The flow took 3 h 1 min from synthesis to GDS,
and the sign-off steps 2 h 14 min more (5 h 15 min in all). Of its
19 steps 14 passed; A0's and B0's sign-off runs, `make
check-floorplan` and `make check-clock-tree` on both revisions failed,
as below and in the ECO's record. `make handoff-a0` and `make
handoff-b0` then built the views of both revisions in the same
checkout (560 and 542 s), and each view was read back by the tool that
uses it. The B0 ECO on this database is ECO 05
(`eco_05_b0_on_database_14.rst`).

Flow
----

Up to the repair on the global route the run repeated placement 19 to
the picosecond (`place_19_input_buffers.rst`): global placement
converged at iteration 1,034, the repair at placement ended at
-19.8 ps, and the main global route read -106.7 ps with 146
overflowing tracks. The repair on the global route::

   [INFO RSZ-0034] Found 6097 slew violations.
   [INFO RSZ-0038] Inserted 8721 buffers in 4486 nets.
       final |     286 |    1725 |      237 |     32 |   159 |    +0.0% |  -48.264 |    -6185.3 |   -18264.4 |    987 | u_stage.g_bank\[1\].g_half\[1\].u_staging.write_data\[112\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1532 hold buffers.
   Total          8836324       3567997           40.38%             7 /  4 / 164
   worst slack max -66.88
   worst slack min 0.16
   tns max -28294.47

The detailed route reached no violation in its eighth pass, in 33 min
on 14 threads (28.5 GB)::

   [INFO DRT-0199]   Number of violations = 46382.
   [INFO DRT-0199]   Number of violations = 8445.
   [INFO DRT-0199]   Number of violations = 6329.
   [INFO DRT-0199]   Number of violations = 170.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

A0 sign-off
-----------

The whole `signoff run signoff/prw.toml -j 4 --record` (53 min)::

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 86 pins over; worst rebuffer70213/A 0.3652 ns (at most 0.15), rebuffer70214/A 0.365 ns (at most 0.15)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.083599 ns (at least 0), pb_rsp_beat[0] to u_stage.g_bank[1].g_half[1].u_staging.write_data[4]$_DFF_P_/D; 1338 of 42429 endpoints miss, by 34.69 ns in all
           fail hold/func/FF: -0.003595 ns (at least 0), u_stage.g_skid[0].data_q[5]$_DFF_P_/QN to u_stage.g_bank[0].g_half[1].u_staging.write_data[46]$_DFF_P_/SI; 5 of 42425 endpoints miss, by 0.01038 ns in all
           fail hold/shift/FF: -0.003595 ns (at least 0), ...; 5 of 42427 endpoints miss, by 0.01038 ns in all
   OPEN  rtl          4 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF OPEN prw (not signed off): 25 passed; open: rtl, slack, electrical

Every miss stands in a pending row, so the verdict is OPEN rather than
FAIL. LVS, DRC (on its sampled windows), the routing check, the clocks
check with port skew (41.2 ps) and the drop (2.39% on VDD, 2.40% on
VSS) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 13
     - Database 14
   * - setup at SS, func
     - -127.9 ps, 1,879 endpoints, TNS -74.2 ns
     - -83.6 ps, 1,338 endpoints, TNS -34.7 ns
   * - hold at FF
     - -7.6 ps, 52 endpoints
     - -3.6 ps, 5 endpoints
   * - data pins over 150 ps, SS / TT / FF
     - 157 / 50 / 38, worst 375.2 ps
     - 86 / 21 / 15, worst 365.2 ps
   * - port-register skew
     - 49.5 ps
     - 41.2 ps
   * - clock slew, SS / TT / FF (`make check-clock-slew`)
     - 67.4 / 60.4 / 58.5 ps
     - 65.0 / 56.8 / 53.8 ps, none over 80 ps
   * - flop skew at SS / FF (`make check-clock-tree`)
     - 88.1 / 58.1 ps
     - 90.1 / 60.9 ps
   * - macros inside their window at FF
     - 5 of 24
     - 6 of 24
   * - SLVT share, hold-buffer area
     - 6.14%, 2.59%
     - 6.40%, 2.82%
   * - utilization (`make check-floorplan`)
     - 60.1%
     - 60.8%, over the check's 60%
   * - B0 gap (`make b0-gap`)
     - 2,717 cells
     - 1,346 cells (43 hold delay cells, 1,303 data nets), passed
   * - scan shift simulation, x-check
     - 16 of 16, passed
     - 16 of 16, passed
   * - power at the sign-off workload
     - 247.8 mW
     - 249.2 mW

Causes left
-----------

- Setup. The three worst paths are within 0.5 ps of each other:
  `pb_rsp_beat[0]` into a staging write-data register (-83.6 ps), the
  sorter's `a_less` into its `cut_next` register (-83.6 ps), and the
  planner's head copy into lane 1's payload word (-83.1 ps). The first
  group is removed at its cause by the staging change of commit 30b863a
  (`grt_14_staging_write_select.rst`), which no routed database has yet.
- Data slew. The worst pins (365 ps) are two buffers at x = 16 um on a
  net that a BUFx10 in the planner's area (x = 169 um, y = 126 um)
  drives 260 um west on M2 to M6; the same net read 320 ps on placement
  19's full route after the repair, where the repair had seen it on the
  route before. The rest are lane data, skid and staging write-data
  pins up to 295 ps.
- Hold: five scan inputs of staging write-data registers fed from the
  skid registers, 3.6 ps short at FF.
- Utilization on the routed database is 60.8% (`make check-floorplan`),
  since the 90 ps slew target added buffers; database 13 read 60.1%.
