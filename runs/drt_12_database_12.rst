Routed database 12: the new channel widths, routed
==================================================

Database 12 is global route 12b (`grt_12_channel_shares.rst`) carried
through the repair on the global route and detailed routing. It is the
third attempt at the router markers: database 08's six markers sat under
a power strap pair beside payload macro 2, database 09's 445 in front of
the staging column, where the lane-to-packer nets crossed it on M6, and
database 10 was stopped at global route with 3,437 overflowing tracks.
Here the channel widths follow the logic that each channel holds, so the
packer ring and both lanes sit in C2 and the main global route leaves
27 overflowing tracks.

The netlist is that of global route 11 (the RTL of commit e6a6d8a,
which keeps every select copy). Floorplan, placement, clock tree and
global route ran on 5 threads by the flow of commit ee8a649, the repair
on the global route on 8 threads by commit d45e7c2's
`flow/grt_repair.tcl` (the first repair, the reset inputs' hold and the
full route), and detailed routing on 12 threads.

Repair on the global route
--------------------------

The first attempt at this step stopped in the second repair, on
GRT-0232, because the incremental session had not been told to allow
the congestion left (commit d45e7c2 fixes it). The step was run again
from the global route, and its first repair and full route repeated
exactly::

   [INFO RSZ-0038] Inserted 5200 buffers in 2611 nets.
   [INFO RSZ-0094] Found 1852 endpoints with setup violations.
       final |      57 |     479 |       91 |      5 |    56 |    +0.0% |  -41.826 |    -5618.2 |   -11623.6 |    824 | u_out_fifo.spare_data\[453\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 513 hold buffers.
         0 |       0 |       0 |            0 |    +0.0% | -12.564 | -12.564 | u_ring_reset_sync.first_stage$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3 hold buffers.
   Total          8836390       3537743           40.04%             4 /  1 / 34
   worst slack max -38.33
   worst slack min 5.08
   tns max -10058.93

Unlike databases 09 and 10, the full route after the repair kept what
the repair gained (-41.8 ps on the old guides, -38.3 ps on the new
routes), since there was no congestion to route around. Database 12 was
routed from this database. The second repair on the new routes was run
beside the detailed route, on a copy, to judge it (see below).

The leading paths after the repair start at `out_ready`, whose budget
leaves 550 ps, and pass eight gates of the output FIFO's load decision
before the enable tree of its 512 spare registers::

   450.0  897.0 v input external delay
    12.2  909.2 v out_ready (in)
   ...
    26.0 1370.7 ^ _189615_/Y (AO21x2_ASAP7_75t_SL)
     2.5 1373.2 ^ u_out_fifo.spare_data[356]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                 -38.3   slack (VIOLATED)

The staging write-data registers of bank 1 follow at -35.7 ps.

Second repair on the new routes
-------------------------------

Commit d45e7c2 added a second repair inside an incremental route after
the full route. Run on the repaired database of 12b, it first routed
every net again (42 tracks, setup -42.0 ps, hold -2.8 ps), then its
setup repair made things worse with each rerouted change and the router
stopped::

        480* |  29 |  163 |  48 |  14 |  23 | +0.0% |  -54.822 | ... | u_stage.g_bank\[1\].g_half\[0\].u_staging.write_data\[91\]$_DFF_P_/D
        500* |  31 |  172 |  51 |  14 |  23 | +0.0% | -204.010 | ... | u_stage.g_bank\[1\].g_half\[0\].u_staging.write_data\[91\]$_DFF_P_/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (421, 211) usage=65535 limit=3300

A usage of 65535 is a counter that has wrapped, so the incremental
router of this build cannot carry a repair of this size. The step was
taken out again (commit 8671ffc), and the repair ends with its full
route, as database 12 was built.

Detailed route
--------------

The router started from 34 overflowing tracks and took 55 min on 12
threads (28.2 GB)::

   [INFO DRT-0199]   Number of violations = 44931.
   [INFO DRT-0199]   Number of violations = 7638.
   [INFO DRT-0199]   Number of violations = 5847.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 2.
   ...
   [INFO DRT-0199]   Number of violations = 1.

One marker stayed from the sixth pass to the sixteenth, an M2 spacing
at a pin of staging bank 1 half 0::

   violation type: Metal Spacing
     srcs: inst:u_stage.g_bank\[1\].g_half\[0\].u_staging.u_ram net:u_stage.g_bank\[1\].g_half\[0\].u_staging.write_data\[223\]
     bbox = (239.9630, 93.2580) - (239.9760, 93.2760) on Layer M2

Database 09 left 445 markers and database 08 six, so the third attempt
at the markers clears them but for this one, and LVS finds no short.

Sign-off
--------

A whole `signoff run signoff/prw.toml -j 5` ran on the final database
(`build/flow` pointed at database 12), beside `make a0-extraction`, the
project's own checks on that extraction and `make b0-repair`. The
verdict lines of the run::

   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row prw:lvs: remove the row
   PASS  power        4 of 4 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 98 pins over; worst _110336_/A1 0.4488 ns (at most 0.15)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.057462 ns (at least 0), pb_rsp_valid to u_stage.g_bank[1].g_half[0].u_staging.write_data[88]$_DFF_P_/D; 733 of 42454 endpoints miss, by 9.86 ns in all
           fail hold/func/FF: -0.004161 ns (at least 0), cmd_data[39] to u_intake.g_entry[2].data_q[39]$_DFF_P_/D; 16 of 42450 endpoints miss
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row prw:clocks: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row prw:drc: remove the row

and, at the end::

   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_stage.g_bank[1].g_half[0].u_staging.u_ram and u_stage.g_bank[1].g_half[0].u_staging.write_data[223] at 239.969 93.267 um
   PASS  goals        8 of 8 items passed
   FAIL  record       15 of 19 items passed
           fail setup_slack_ns: -0.057462, recorded as -0.15256 (within 0.02)
   SIGNOFF FAIL prw (not signed off): 21 passed; failed: drc, lvs, clocks, record; open: rtl, routing, slack, electrical

LVS, DRC (on 166 of the die's 828 windows) and the clocks check, port
skew included, fail only on their pending rows, which were written for
database 08, so those rows are removed. The record check compares the
run's figures with those that release 1.0 wrote to `runs/signoff.csv`
(setup, hold, cell area and wirelength differ, all for the better but
the area); this run was not recorded, since it does not come from a
clean checkout. Power at the sign-off workload is 245.6 mW. The rtl check reads 10,041 of
19,011 registers as different, the fault of the check that its `tool:`
row describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 09
     - Database 12
   * - setup at SS, func
     - -82.9 ps, 1,969 endpoints, TNS -43.4 ns
     - -57.5 ps, 733 endpoints, TNS -9.9 ns
   * - output setup at `pb_rsp_credit`
     - -49.6 ps
     - +93.0 ps
   * - hold at FF
     - -2.2 ps, 8 endpoints
     - -4.2 ps, 16 endpoints (`cmd_data` inputs)
   * - hold in shift
     - -25.6 ps at SS (`core_rst_n`)
     - -4.2 ps at FF (the same `cmd_data` inputs); the reset inputs met
   * - data pins over 150 ps at SS
     - 54, worst 273.2 ps
     - 98, worst 448.8 ps
   * - clock slew (`make check-clock-slew`)
     - 86.7 ps at SS, 2 pins over 80 ps
     - 58.0 ps at SS, none over
   * - flop skew at SS / FF (`make check-clock-tree`)
     - 100.3 / 70.6 ps
     - 84.8 / 57.9 ps
   * - macros inside their clock window at FF
     - 8 of 24
     - 13 of 24
   * - SLVT share, hold-buffer area
     - 6.38%, 3.13%
     - 6.04%, 2.41%
   * - B0 gap (`make b0-gap`)
     - 8,046 cells
     - 9,577 cells (7,166 hold endpoints, 2,411 data nets)
   * - B0 repair on its estimate
     - 3,082 cells
     - 3,389 cells, hold +2.0 ps, setup -73.9 ps

Causes left
-----------

- Setup: the return mux of the staging write-data registers. The
  register is fixed at its macro's pin edge, and the last gate of its
  select (an `OA21x2` after the `pb_rsp_valid` fan-out) drives 25 fF
  of wire to it, 166 ps of slew at SS. The output FIFO's spare
  registers follow; their select now takes `out_ready` through one
  gate (commit 0c88fa0), which no routed database has yet.
- Data slew: the worst four pins hang on the output of an `INVx1` of
  `test_mode` at the south edge, 170 um from the reset synchronizer's
  bypass gates that it drives. The flow's own timing reports that net
  at 440 ps on the global route after the repair, with `test_mode`
  tied or free, yet the slew repair left it. The tie makes the net
  constant in func, and the repair is taken to skip it for that
  reason; this has not been shown.
- Hold: 16 `cmd_data` inputs into the intake's entry registers miss by
  up to 4.2 ps at FF, and 7,051 flop endpoints lie under B0's 10 ps. The
  repair on the global route left +10 ps, and its full route brought
  that to +5.1 ps before the detailed route. The B0 gap therefore
  stays far above 2,000 cells.

Database 12 was not built by `make signoff` from a clean checkout, and
the B0 ECO on it was run to its repair's estimate only; its route and
sign-off were not run.
