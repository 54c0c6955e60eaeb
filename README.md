# PRW: packet edit-list rewriter

The PRW is one tile of a router network processor. Threads post insert,
delete and overwrite commands against the first 256 bytes of a packet;
at commit the tile sorts up to eight commands, resolves their overlaps,
reads the original head from the packet buffer and sends the rewritten
head out as 64-byte words, one a cycle, at up to 200 million commits a
second. It is built in ASAP7 at 1.0 GHz as one flat block with 24 SRAM
macros (8 edit-list banks, 8 payload banks, 4 head-staging and 4
output-FIFO macros). Two revisions are planned: A0 as built, and B0, an
ECO on A0's routed database for 10 ps of hold uncertainty and a 100 ps
transition limit.

![routed database 16](doc/route.png)

The design is **not signed off**. The last `make signoff NUM_CORES=8`
ran its flow on a clean checkout of commit c03f52c, the current RTL,
and built routed database 16 with no router violation
(`runs/drt_16_clean_checkout.rst`). Its sign-off steps were stopped and
run again after the flow, as the record describes. A0 is database 16.

A0's whole `signoff run` reads SIGNOFF OPEN: every miss is listed in
`signoff/pending`. It passes equivalence, the bench, coverage, mutants
and the gate-level bench, crossings, LVS, DRC on its sampled windows,
routing, the grid, the static drop (2.31% on VDD, 2.28% on VSS), the
SDC checks and the goals, and hold in both modes at every corner. It
misses setup at SS by 52.1 ps on 252 endpoints (TNS -3.1 ns), led by
the packet-buffer return into the staging write data and by out_ready
into the output FIFO's word count, 313 data pins over 150 ps at SS
(worst 278.5 ps), and port-register skew (78.2 ps at SS against 50 ps).
The project's own checks pass the clock slew (66.3 ps at SS), the SLVT
share, the hold cells, the scan shift simulation and the four-state
reset check, and fail utilization (60.9% against the check's 60%) and
the clock tree (flop skew 138.8 ps at SS, 13 of 24 macros outside their
window at FF).

B0 is ECO 07 on database 16 (`runs/eco_07_b0_on_database_16.rst`).
The ECO now repairs setup before hold, and a step after the route
changes only threshold flavours, which needs no new wire. It adds or
resizes 2,950 cells against the cap of 3,000. B0's whole `signoff run`
reads SIGNOFF OPEN, every miss listed. It passes equivalence with A0's
netlist, every frozen item, the bench and the gate-level bench, LVS,
DRC on its sampled windows and the static drop. It misses setup at SS
by 55.6 ps on 42 endpoints (TNS -0.55 ns, against -196.2 ps on 1,301 endpoints for ECO 06), led by the same
packet-buffer path as A0, hold at FF by 0.4 ps on 2 scan links, and
902 data pins over 100 ps at SS (worst 293.0 ps), which the new route
of every data net laid longer than the repair's estimate. B0's own
checks pass the clock slew (65.3 ps at SS), the SLVT share (6.18%), the
hold cells (3.60% of the cell area) and the scan shift simulation, and
fail the clock tree on A0's frozen tree. `make handoff-a0` and
`make handoff-b0` built and read back the views of both revisions.

Release 1.0 (`make signoff` on commit de9e888, routed database 08 and
ECO 03, `runs/drt_08_clean_checkout.rst`) was the previous release.

## Runs since the release

| Figure | Database 08 (release 1.0) | Database 13 | Database 14 | Database 15 | Database 16 |
|---|---|---|---|---|---|
| Built by | `make signoff`, clean checkout of de9e888 | `make signoff`, clean checkout of 0b36558 | `make signoff`, clean checkout of 8bcbf2e | `make signoff`, clean checkout of 7ea9ba6 | `make signoff` flow, clean checkout of c03f52c, sign-off steps run after it |
| Setup WNS at SS, func | -152.6 ps, 3,191 endpoints, TNS -114.5 ns | -127.9 ps, 1,879 endpoints, TNS -74.2 ns | -83.6 ps, 1,338 endpoints, TNS -34.7 ns | -47.8 ps, 230 endpoints, TNS -2.5 ns | -52.1 ps, 252 endpoints, TNS -3.1 ns |
| Hold WNS at FF | -26.6 ps, 554 endpoints | -7.6 ps, 52 endpoints (both modes) | -3.6 ps, 5 endpoints (both modes) | -9.1 ps, 16 endpoints (both modes) | +0.4 ps, passed |
| Data pins over 150 ps at SS | 1,878, worst 340.1 ps | 157, worst 375.2 ps | 86, worst 365.2 ps | 240, worst 506.3 ps | 313, worst 278.5 ps |
| Clock slew at every tree pin, SS | 114.5 ps, 18 pins over 80 ps | 67.4 ps (60.4 at TT, 58.5 at FF) | 65.0 ps (56.8 at TT, 53.8 at FF) | 82.8 ps, 2 pins over (79.1 at TT, 78.5 at FF) | 66.3 ps (65.0 at TT, 63.9 at FF) |
| Port-register skew | 71.6 ps at SS | 49.5 ps | 41.2 ps | 82.7 ps | 78.2 ps |
| Flop skew at SS / FF | 124.5 / 92.7 ps | 88.1 / 58.1 ps | 90.1 / 60.9 ps | 143.7 / 113.3 ps | 138.8 / 90.5 ps |
| Macros inside their clock window at FF | 1 of 24 | 5 of 24 | 6 of 24 | 9 of 24 | 11 of 24 |
| SLVT share, hold-buffer area | 5.65%, 2.60% | 6.14%, 2.59% | 6.40%, 2.82% | 5.73%, 2.79% | 5.50%, 3.56% |
| Utilization, routed | 59.4% | 60.1% | 60.8% | 60.9% | 60.9% |
| B0 gap (report of commit 50acedc) | 12,692 cells by the old report | 2,717 cells (234 hold endpoints, 2,483 data nets) | 1,346 cells (43 hold delay cells, 1,303 data nets) | 1,560 cells | 1,506 cells |
| Global route overflow before detailed routing | 869 tracks | 106 tracks | 164 tracks | 405 tracks | 123 tracks |
| Router markers, LVS, DRC | 6; 3 shorts; 8 markers | none; clean; passed | none; clean; passed | none; clean; passed | none; clean; passed |

Between the release and database 12 the repair moved to the global
route's parasitics (database 09, `runs/drt_09_global_route_repair.rst`),
synthesis kept every select copy of the rotators and the packer, and
the channel widths were set from the logic that each channel holds, so
that the packer ring and both lanes sit beside the staging pins and the
main global route fell from 966 to 27 overflowing tracks
(`runs/grt_12_channel_shares.rst`). Database 10 was stopped at global
route with 3,437 overflowing tracks (`runs/grt_10_database_10.rst`).
Database 12 was built stage by stage and its B0 ECO ran to the repair's
estimate only.

Database 13 is the same flow from a clean checkout, with the output
FIFO's one-gate spare select and the routability rounds stopped at an
estimate of 1.30. Database 14 adds three flow changes, each judged at
placement or global route on database 13's netlist first: the slew
repair frees `test_mode`, which the resizer had skipped as a constant
net, data nets are repaired to 90 ps at SS instead of 99 ps
(`runs/grt_13_repair_margins.rst`), and each input port's buffer is
placed at its pin before the repair at placement
(`runs/place_19_input_buffers.rst`). Together they took setup from
-127.9 to -83.6 ps, the pins over 150 ps from 157 to 86 and the B0 gap
from 2,717 to 1,346 cells, and they added 0.7 points of utilization.

Database 15 is the first routed database with three changes judged on
the global route of database 14's flow: the staging unit's write-data
muxes selected by a register (commit 30b863a), the placer's second
timing pass at 25% overflow (commit 6285857), and the planner's staging
reads formed per entry before the age pick, with a short payload-bank
select for lane 1 (commit 7ea9ba6, an RTL change whose reason is the
setup report of global route 14b, `runs/grt_14_staging_write_select.rst`).
Global placement converged at iteration 1,108, the repair at placement
left no failing endpoint, and sign-off's setup went from -83.6 to
-47.8 ps and its total from -34.7 to -2.5 ns. Hold, data slew and
port-register skew got worse, and the record gives the cause of each.

Database 16 is the same flow on the RTL of commit c03f52c, which mends
the intake's `bad_length` term and sends each return credit the cycle
after its beat is written. Global placement converged at iteration 851.
Setup at sign-off is 4.3 ps worse than on database 15 (-52.1 ps on 252
endpoints), hold passes at every corner, and the clock slew, port skew
and flop skew improved, while 73 more data pins exceed 150 ps at SS
(worst 278.5 ps against 506.3 ps).

## Targets and results

The function rows (throughput, latency, bench, coverage and mutants)
are of the current RTL, from A0's whole `signoff run` on routed
database 16. The layout rows come from the `make signoff` flow of
commit c03f52c, that sign-off run and the project's own checks on
database 16 (`runs/drt_16_clean_checkout.rst`). B0's cells come from
ECO 07 on database 16 (`runs/eco_07_b0_on_database_16.rst`).

| Target | Limit | A0 | B0 | Status |
|---|---|---|---|---|
| Throughput (`bench_mpps`) | at least 200 Mpps | 206.5 Mpps | same RTL | met |
| Throughput, packet buffer three cycles after each credit | at least 200 Mpps | 206.8 Mpps on the random mix, 200.0 on each of six inserts-only streams (the most five-word heads allow) | same RTL | met |
| First-word latency (`bench_first_word_cycles`) | at most 16 cycles | 16 cycles | same RTL | met |
| Latency right behind the commands | at most 19 cycles (16 plus up to 3) for a first word within byte 127 | 18 cycles on the bench's case | same RTL | met |
| Latency, first word past byte 127 | reported | 19 cycles | same RTL | outside the target |
| Testbench runs | all pass | 16 of 16 items | 16 of 16 items | met |
| Line and branch coverage | 90% each | 99.86% and 99.54% | same RTL | met |
| Mutants caught | 85% and 70% (control) | 100% and 90% | same RTL | met |
| Synthesized cells | 150,000 at most | 123,617 | A0's netlist | met |
| Placed cells | about 50,000 planned, corrected to about 125,000 synthesized | 161,337 | 1,616 added by the ECO | planned size corrected |
| Global placement | converged | finished at iteration 851 | frozen | met |
| Setup WNS at placement | -50 ps or better | +0.7 ps, none failing | frozen | met |
| Setup WNS, routed, SS | 0 ps or better | -52.1 ps, 252 endpoints (TNS -3.1 ns) | -55.6 ps, 42 endpoints (TNS -0.55 ns) | missed |
| Hold WNS, routed | 0 ps or better (B0 with 10 ps uncertainty) | +0.4 ps at FF, both modes, every corner | -0.4 ps at FF on 2 endpoints, both modes | A0 met |
| Data slew | at most 150 ps (B0 100 ps) | 278.5 ps at SS, 313 pins over | 293.0 ps at SS, 902 pins over 100 ps (145 at TT, 88 at FF) | missed |
| Clock slew at every tree pin | at most 80 ps | 66.3 ps at SS, 65.0 ps at TT, 63.9 ps at FF | 65.3 ps at SS on A0's frozen tree | A0 met |
| Register clock slew at TT | at most 60 ps | 30.5 ps | 30.2 ps | A0 met |
| Port-register skew | at most 50 ps | 78.2 ps at SS, 346 port registers over (clocks check failed) | 77.3 ps at SS, 312 port registers over, on A0's frozen tree | missed |
| Flop skew | about 50 ps planned | 138.8 ps at SS, 90.5 ps at FF | A0's frozen tree | missed |
| Macro clock lead at FF | 40 to 60 ps | 11 of 24 macros inside | A0's frozen tree | missed |
| SLVT share | at most 28% | 5.50% of cells | 6.18% of cells | met |
| Hold-buffer area | under 10% | 3.56% (10,489 cells) | 3.60% (10,620 cells) | met |
| Utilization | 56% | 60.9% routed (cells, taps and macros), over the check's 60% | not measured | missed |
| Outline | 1.6:1, frozen | 358.3 x 224.1 um, 1.599 | same outline (frozen check) | met |
| Scan | 15 core chains within 1%, one ring chain | 1,229 to 1,230 flops, ring chain 67, shift simulation 16 of 16 | shift simulation 16 of 16 | met |
| Global route overflow | none | 53 tracks at the main route, 123 after the repair | 2 tracks at the ECO's route | missed |
| Detailed routing | no violation | none after pass 8; routing check passed | none after pass 8 | met |
| DRC | no class beyond a stock block's | passed (166 of 828 windows) | passed (166 of 828 windows) | met |
| LVS | no open or short | clean | clean | met |
| Static IR drop | at most 3% per rail | 2.31% on VDD and 2.28% on VSS | 2.30% on VDD and 2.24% on VSS | met |
| Power (sign-off workload, TT) | none set | 249.2 mW | 249.7 mW | measured |
| B0 gap | about 2,000 cells | 1,506 cells predicted (100 delay cells, 1,406 buffers or resizes) | 2,950 added or resized | met |
| B0 ECO cells | at most 3,000 added or resized, 1% moved | | 2,950 (1,616 added, 1,334 resized), and 184 moved | met |
| B0 equivalence and frozen items | proved, unchanged | | equiv 6 of 6, frozen 5 of 5 (tree, logic, pins, pin order, outline) | met |

CI (`make ci`) passed in 1,728 s on commit 955aaa2 with no other run,
over the 20 minutes aimed at (bench 561 s, global placement 1,072 s).
It passed in 780 s (13 min) on commit 6285857 on this
machine, with 6 cores and no other run, within the 20 minutes aimed at.
On commit 5d6f25c it passed in 1,921 s beside the global-route repair of
a sign-off run and a mutants run of the bench, over the 20 minutes
(bench 689 s, synthesis to global placement 1,909 s). It passed in 854 s
on commit 30b863a beside a sign-off run, and in 1,433 s on commit
7ea9ba6 beside the global placement of a sign-off run on 8 threads, over
the 20 minutes. Its global placement took 484 s of that and converged at
iteration 1,409, and the early sign-off run and the scan shift
simulation run beside it on the first placement pass. On commit 8f7cc01
CI took 1,094 s, and on commit 1418fc0, before those changes, 1,570 s.

Known weaknesses:

- Two of twenty control mutants survive, and no behaviour that the
  specification states tells either apart. Inverting the head entry's
  index bit in the valid test of the payload-read scan matters only while
  the oldest commit waits for a payload read, and probes counted no such
  cycle in 36 runs. Inverting the lane 0 crossing bit of the room test
  holds back one segment at a backlog of exactly five words, which occurs
  only at a word boundary. That costs 206.5 against 206.2 Mpps on the
  sign-off workload and at most 0.3 Mpps on other streams of the
  throughput case, which neither document bounds. An earlier draw also
  left the register error bit, which probes showed always taking the
  same value. These are probes, not proofs.
- The latency target holds at 16 cycles for a commit whose commands
  were accepted at least eight cycles earlier and whose first word holds
  no original byte past byte 127. A commit right behind its commands
  waits up to three cycles more for its last command, which PRW
  interface (Timing) allows, so its bound is 19 cycles. The bench's case
  measures 18 (`bench_first_word_cycles_behind_commands`). A first word
  of bytes past 127 waits for head word 2 or 3, and the plan's case (a
  delete of bytes 0 to 191 and seven 1-byte overwrites) measures 18
  cycles as planned and 19 right behind its commands
  (`bench_first_word_cycles_past_byte_127`), outside the target.
- The `rtl` check of sign-off reads about 10,000 registers as different
  from the RTL. The cause is the check's pairing of registers that
  synthesis merged, which fails once the output FIFO shares the design
  with other logic (`runs/rtl_01_register_pairing.rst`). Every unit
  passes the check alone, `make rtl-read` holds the output FIFO to its
  RTL (3,142 of 3,142 registers), `equiv` proves the final netlist equal
  to the synthesized one and the bench passes on both netlists.
- In release 1.0 synthesis merged the select copies that the RTL marks
  `keep`: each rotator's 48 shift-select registers ended as 6 and the
  packer's 16 drain selects as 2, so every select drove 512 mux bits
  through repair buffers instead of 64. Since commit e6a6d8a each copy
  is assigned in an `always_ff` block of its own and synthesis keeps
  48, 4 and 16; database 12 is the first routed database with them.
- The locked `[power]` figures are added by sign-off to the macro views'
  own power (2.8 mW for each macro, accessed or not), so the drop
  analysis charges 6.9 mW for each 64x256 and 3.8 mW for each 64x28
  against the 4 and 1 mW that the requirements give, 233.8 mW in all
  where the requirements' figures give 164.9 mW.
- Up to database 11 the global route overflowed in front of the
  staging column (856 to 3,251 tracks), because C2 was too narrow for
  its units and the placer pushed the packer ring and a third of the
  lanes across the column. The channel widths now follow the logic
  that each channel holds, and the main global route leaves 27 tracks
  (`runs/grt_12_channel_shares.rst`).
- The flow does not repeat exactly. On the same netlist, floorplan and
  thread count, the second timing-driven pass of global placement
  inserted 19,013 buffers for database 08 and 19,020 for database 06,
  and the layouts differ from there (`runs/drt_08_clean_checkout.rst`).
- The router left markers under a core M5 power strap pair beside
  payload macro 2 on databases 06 and 08, and 445 in front of the
  staging column on database 09. Wider wrapper strips and channel
  widths set from the logic cleared them: database 12 left one marker
  and database 13 none. The step that moves cells out at a marker
  (`make route-fix`) left 184 markers on database 08 and is not part of
  the flow.
- The repair on the global route runs in a session of its own, since
  after the macro trim's edits `repair_design` stopped on EST-0104 in
  the same session. It judges nets by the guides read from the
  database and new nets by the placement estimate. Database 09 routed
  the repaired nets on an empty grid; database 10 routed every net
  again, and setup fell from -78.5 ps on the repair's estimate to
  -170.9 ps on the new routes.
- Global placement diverged after its second timing-driven pass and
  went back to a snapshot at about 21.5% overflow on databases 09 and
  10. On the RTL that keeps every select copy it converged (iteration
  1,034 on databases 13 and 14), but on the RTL of commit 30b863a it
  diverged again and went back to a snapshot at 22.3% overflow. With
  the second pass at 25% overflow that netlist converges
  (`runs/grt_14_staging_write_select.rst`), and so did the netlist of
  commit 7ea9ba6 (iteration 1,108, database 15); two netlists do not
  show this to be a cure.
- Databases 12 and 13 share the floorplan and the flow but for the
  output FIFO's spare select and the end of the routability rounds, yet
  their main global routes read -75.7 and -116.9 ps before repair. The
  runs do not separate the two changes from the flow's own variation.
- Until commit 50acedc the B0 gap report counted every hold endpoint
  within 10 ps of failing with B0's uncertainty, which put 6,256 on
  database 13 where 234 fail. The figures of databases 08 and 09 in the
  run records are from the old report.
- Sign-off's DRC ran the kit's deck on 166 of the die's 828 windows.
- The bench's twelve runs take 44 s together on an idle machine (60 s
  beside a layout run), over the 40 s that sign-off asks for, since the
  inserts-only throughput test measures six streams. Five-word heads
  allow 200.00 Mpps at most, and the RTL before commit c03f52c lost a
  cycle on only some streams (stream 5 of the bench's six).
- Icarus cannot read the RTL (it refuses loop variables as indices of
  the outer dimension of packed arrays), so the four-state reset check
  runs on the synthesized netlist with the kit's cell models.

## Listed misses

Each row of `signoff/pending`, with its figure, from database 16 and
ECO 07.

- `prw:slack`: setup -52.1 ps at SS (252 endpoints, TNS -3.1 ns) after
  nine attempts (databases 05, 06 and 08, the routed ECO of detailed
  route 07, databases 09, 12 and 13, 14, 15 and 16); hold passes.
- `prw:electrical`: 313 data pins over 150 ps at SS, worst 278.5 ps on
  lane 1's rotator data.
- `prw:clocks`: port-register skew 78.2 ps at SS against 50 ps.
- `prw:rtl` (a fault of the check, run again on database 16): 10,035 of
  19,014 registers read as different from the RTL.
- `placed_cells`: the planned size corrected to about 125,000
  synthesized cells against the requirements' 50,000.
- `clock_tree`: flop skew 138.8 ps at SS and 90.5 ps at FF, 13 of 24
  macros outside their window at FF.
- `check_floorplan`: 60.9% utilization on the routed database against
  the check's 60%.
- `macro_power`: the locked macro power is added to the views' own 2.8
  mW per macro (249.2 mW in all).
- `prw_b0:slack`: setup -55.6 ps at SS (42 endpoints, TNS -0.55 ns),
  hold -0.4 ps at FF (2 endpoints).
- `prw_b0:electrical`: 902 data pins over 100 ps at SS, worst 293.0 ps.
- `prw_b0:clocks`: port-register skew 77.3 ps at SS on A0's frozen tree.
- `prw_b0:rtl` (a fault of the check): as on A0.
- `b0_clock_tree`: the clock-tree check fails on A0's frozen tree as on
  A0 (flop skew 137.7 ps at SS, 14 of 24 macros outside their window at
  FF); the clock slew passes.

## Using it

Tools: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys
(`read_slang`), Verilator 5, Icarus Verilog, Python 3 and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench with coverage and mutants, the flow to global placement, floorplan and scan check, scan shift simulation, early sign-off (13 minutes here on 6 cores on commit 6285857) |
| `make bench` | `signoff run` on the testbench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement and setup repair |
| `make route` | the clock tree, the project's global route steps (the route with clock-net splits and the macro clock trim, then slew, setup and hold repair on its parasitics) and detailed routing |
| `make route-eco` | the routed ECO: clock-wire splits and slew, setup and hold repair on the routed database with its extraction, then global and detailed routing (not part of `make final`, since on database 06 it ended worse, `runs/drt_07_route_eco.rst`; it last ran with the scripts of commit bcb008b, on database 06) |
| `make route-fix` | moves the cells out of a box at the M5 power straps next to each router marker and routes their nets again around the kept wires (not part of `make final`, since it left 184 markers on database 08; `runs/fix_01_router_markers.rst`; it last ran at commit 7df1dc5, on databases 06 and 08) |
| `make final` | `make route`, fill, the final report and the GDS |
| `make check-floorplan` | holds a placed database (`PLACED_ODB`) to the floorplan and scan targets |
| `make scan-sim` | shifts a burst through all 16 chains of a placed database in Icarus |
| `make early` | `signoff run --early` on a placed database |
| `make power-sources` | prints the feed points of `signoff/prw.toml` from the bump map |
| `make drop-map` | the worst static drop per tile of each rail, from the sign-off run |
| `make power-units` | power by group and by unit from the sign-off run |
| `make unit-cells` | cells by unit, from a synthesis that keeps the hierarchy |
| `make rtl-read` | the output FIFO alone through sign-off's `rtl` check |
| `make route-image` | the routed picture of the final database |
| `make signoff NUM_CORES=8` | A0's flow to GDS (placement on 8 threads, detailed routing on `ROUTE_CORES`, 14), sign-off's extraction of A0, then side by side A0's whole `signoff run` with `--record` and the project's own checks, and the B0 ECO, B0's `signoff run` with `--record` and its checks; the steps' logs are in `build/signoff/steps` |
| `make eco` | the B0 ECO on A0's routed database and sign-off's extraction of it (`make a0-extraction`): slew, setup and hold repair, the route of the data nets, and the threshold swaps on the routed block |
| `make handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of A0 and B0 in `build/handoff`, each read back by the tool that uses it |
| `make check-vt`, `check-hold-buffers`, `check-clock-slew`, `check-clock-tree`, `b0-gap`, `x-check` | the project's own checks on the final database (`x-check` on the synthesized netlist) |

`build/` holds every run's output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the macro simulation models |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | case files written by the model, and the small designs of `make rtl-read` |
| `constraints/` | the SDC for both modes |
| `flow/` | ORFS configuration, Tcl hooks and the project's own steps |
| `eco/` | the B0 ECO, its SDC patch and the hand-off view scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of A0 and B0, locked limits and open items |
| `doc/` | interface, plan, integration notes and the design review |
| `runs/` | the run table and a record of each deciding run |
