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

![routed database 12](doc/route.png)

The design is **not signed off**. Release 1.0 is the result of `make
signoff NUM_CORES=8` run once on a clean checkout of commit de9e888
(`runs/drt_08_clean_checkout.rst`): A0 is routed database 08, built by
the flow of `make final` with the RTL of commit 61583e4, and B0 is the
B0 ECO on it (ECO 03). Every figure below comes from that run unless it
names another. The GDS, netlist, abstract, timing models, SPEF and SDC
of both revisions are built by `make handoff` and read back. The
function targets are met, the outline is frozen, and the static drop
passes (2.90% on VDD and 2.56% on VSS, against 3%).

A0's whole `signoff run` (SIGNOFF OPEN: every miss is listed, none is
signed off) misses setup at SS by 152.6 ps, hold by 27.9 ps at SS (20
endpoints) and 26.6 ps at FF (554 endpoints), data slew at 1,878 pins
and port-register skew by 21.6 ps, and six routing markers at one spot
beside a payload macro, under a power strap pair, leave three shorts for
LVS and eight DRC markers. Routed database 06, built by the same flow
before, had nearly the same worst slacks (-154.4 and -26.3 ps,
`runs/drt_06_closure.rst`) but not the same layout: the flow does not
repeat exactly, since global placement's timing-driven pass differs
between runs. The routed timing ECO, tried on database 06, met its
margins on its estimate but ended worse once its nets were routed again
(`runs/drt_07_route_eco.rst`), and a step that moves cells away from the
power strap pair turned six markers into 184
(`runs/fix_01_router_markers.rst`); neither is part of the flow.

B0's whole `signoff run` (SIGNOFF OPEN, not signed off) passes
equivalence with A0's netlist, every frozen item, the bench, the
gate-level bench, crossings, the grid and the drop. Its repair met hold
on its estimate, but it took 10,160 cells against the cap of 3,000, and
routing its data nets again left setup at -307.1 ps, hold at -3.0 ps
(func) and -14.4 ps (shift), 3,747 data pins over 100 ps and four
routing markers at A0's spot (`runs/eco_03_b0_on_database_08.rst`).
`signoff/pending` lists every open item with its figure and cause, and
Listed misses below names each one.

## Runs after the release

Routed database 09 (`runs/drt_09_global_route_repair.rst`) was built
after the release, from database 08's floorplan, by the flow of commit
aa752c9. It repairs slew to 100 ps, setup, and hold with a 10 ps margin
on the global route's parasitics, splits slow clock nets and trims the
macro clock chains there, and keeps the wrapper registers off the M5
power straps. Only sign-off's parasitics, slack, clocks and electrical
checks were run on it (`signoff run --only`, so no sign-off), with the
project's own checks on that extraction; its routing, DRC and LVS were
not checked, since the router left 445 markers.

| Figure | Database 08 (release 1.0) | Database 09 | Database 12 |
|---|---|---|---|
| Setup WNS at SS, func | -152.6 ps, 3,191 endpoints, TNS -114.5 ns | -82.9 ps, 1,969 endpoints, TNS -43.4 ns | -57.5 ps, 733 endpoints, TNS -9.9 ns |
| Output setup at SS | met | -49.6 ps at `pb_rsp_credit` (2 endpoints) | met (`pb_rsp_credit` +93.0 ps) |
| Hold WNS at FF, func | -26.6 ps, 554 endpoints | -2.2 ps, 8 endpoints | -4.2 ps, 16 endpoints (`cmd_data` inputs) |
| Hold WNS, shift | -27.9 ps at SS, 21 endpoints | -25.6 ps at SS, 2 endpoints (`core_rst_n` into the reset synchronizer) | -4.2 ps at FF, 16 endpoints (the same as func); the reset inputs met |
| Data pins over 150 ps at SS | 1,878, worst 340.1 ps | 54, worst 273.2 ps | 98, worst 448.8 ps (a `test_mode` net) |
| Clock slew at every tree pin | 114.5 ps at SS, 18 pins | 86.7 ps at SS, 2 pins (macro chain buffers); 78.5 ps at TT and 75.8 ps at FF | 58.0 ps at SS, 55.2 ps at TT, 55.5 ps at FF, no pin over 80 ps |
| Port-register skew | 71.6 ps at SS, 102 of 5,710 registers | 56.4 ps at SS, 32 of 5,710 registers; TT and FF within 50 ps | within 50 ps at every corner (clocks check passed) |
| Flop skew at SS / FF | 124.5 / 92.7 ps | 100.3 / 70.6 ps | 84.8 / 57.9 ps |
| Macros inside their clock window at FF | 1 of 24 | 8 of 24 | 13 of 24 |
| SLVT share, hold-buffer area | 5.65%, 2.60% | 6.38%, 3.13% | 6.04%, 2.41% |
| B0 gap | 12,692 cells predicted | 8,046 cells predicted (5,407 hold endpoints, 2,639 data nets) | 9,577 cells predicted (7,166 hold endpoints, 2,411 data nets); 2,512 (101 hold endpoints) by the corrected report |
| B0 repair on its estimate, before its route | 10,160 cells | 3,082 cells (2,512 slew buffers, 479 resized, 91 hold buffers) | 3,389 cells (2,753 slew buffers, 498 resized, 138 hold buffers) |
| Router markers after 16 passes | 6, under the M5 strap pair beside payload macro 2 | 445, in front of the staging column; none at the strap pair | 1, an M2 spacing at a pin of staging bank 1 half 0 |
| LVS and DRC | 3 shorts, 8 DRC markers | not run | LVS clean; DRC passed (166 of 828 windows) |
| Global route overflow before detailed routing | 869 tracks | 874 tracks | 34 tracks |

The B0 ECO's repair on database 09 ran to its own estimate only
(`make b0-repair`); its route and sign-off were not run. Database 09 is
not the release: its markers leave it worse than database 08 for
routing, DRC and LVS, and the next run routes the repaired nets with the
congestion of the rest and keeps four register columns in each strip.

Database 10 (`runs/grt_10_database_10.rst`), meant as the third
attempt at the markers, widened the wrapper strips to four register
columns clear of the straps and routed every net again after the
repair. It was stopped at global route and not routed in detail: the
route overflowed by 3,437 tracks, almost all over the north half of
the staging column, and setup read -170.9 ps on the routes after the
repair, which had reached -78.5 ps on the old guides. On databases 09
and 10 alike the placer put most of the packer ring and about a third
of the lane registers east of the staging column, so the lane-to-packer
nets cross it on M6, the only horizontal layer over a macro. Holding
the packet-buffer pins over C2 made the overflow worse (4,400 tracks).

After database 10 the rotator and the packer were changed so that
synthesis keeps every select copy (48 shift-select copies per lane
where 6 were kept). Its flow has been run to the main global route
only (global route 11): placement converged, the route left 966
overflowing tracks with setup at -183.8 ps before repair, and the
packer ring still lay east of the staging column.

Routed database 12 (`runs/drt_12_database_12.rst`) is the third attempt
at the markers, on that netlist. The channel widths now follow the
logic that each channel holds, C2 taking 56% of the free width, so the
packer ring and both lanes sit beside the staging pins and the main
global route leaves 27 overflowing tracks
(`runs/grt_12_channel_shares.rst`). The repair on the global route
ends with a full route of every net, which kept its gains (-38.3 ps),
and it now also repairs the raw reset inputs' hold as shift times it.
The router left one marker. A whole `signoff run` on the database
passes LVS, DRC on its sampled windows, the clocks check with port
skew, the grid, the drop and gatesim, and `make check-clock-slew`
passes at every corner; slack, electrical and rtl stay open. It was
built stage by stage from global route 12b, not by `make signoff` from
a clean checkout, and its B0 ECO ran to the repair's own estimate only.

## Targets and results

All figures come from the clean-checkout `make signoff` of commit
de9e888: A0's from the whole `signoff run` on routed database 08 and
the project's own checks on its extraction
(`runs/drt_08_clean_checkout.rst`), B0's from the whole `signoff run` of
`signoff/prw_b0.toml` on ECO 03 and the same checks on B0's extraction
(`runs/eco_03_b0_on_database_08.rst`).

| Target | Limit | A0 | B0 | Status |
|---|---|---|---|---|
| Throughput (`bench_mpps`) | at least 200 Mpps | 206.5 Mpps | same RTL | met |
| First-word latency (`bench_first_word_cycles`) | at most 16 cycles | 16 cycles | same RTL | met |
| Latency right behind the commands | reported | 18 cycles | same RTL | outside the target |
| Latency, first word past byte 127 | reported | 19 cycles | same RTL | outside the target |
| Testbench runs | all pass | 16 of 16 items | 16 of 16 items | met |
| Line and branch coverage | 90% each | 99.85% and 99.53% | same RTL, passed | met |
| Mutants caught | 85% and 70% (control) | 30 of 30 and 18 of 20 | same RTL, passed | met |
| Synthesized cells | 150,000 at most | 122,042 | same netlist | met |
| Placed cells | about 50,000 planned, corrected to about 125,000 synthesized | 149,914 with taps (routed database 08) | 8,563 added by the ECO | planned size corrected |
| Global placement | converged | finished at iteration 1,432 | frozen | met |
| Setup WNS at placement | -50 ps or better | -7.8 ps, 87 endpoints (TNS -0.2 ns) | frozen | met |
| Setup WNS, routed, SS | 0 ps or better | -152.6 ps, 3,191 endpoints (TNS -114.5 ns) | -307.1 ps, 4,359 endpoints (TNS -297.4 ns); -44.3 ps at TT, 1 endpoint | missed |
| Hold WNS, routed | 0 ps or better (B0 with 10 ps uncertainty) | -26.6 ps at FF, 554 endpoints; -27.9 ps at SS, 20 endpoints | -3.0 ps at FF, 19 endpoints (func); -14.4 ps at FF, 21 endpoints (shift) | missed |
| Data slew | at most 150 ps (B0 100 ps) | 340.1 ps at SS, 1,878 pins | 513.5 ps at SS, 3,747 pins over 100 ps | missed |
| Clock slew at every tree pin | at most 80 ps | 114.5 ps at SS, 18 pins, leaf-buffer inputs on one trunk net | 123.0 ps at SS, 17 pins (frozen tree) | missed |
| Register clock slew at TT | at most 60 ps | 32.7 ps | 33.3 ps | met |
| Port-register skew | at most 50 ps | 71.6 ps at SS, 102 of 5,710 port registers | 76.4 ps at SS, 102 of 5,710 port registers (frozen tree) | missed |
| Flop skew | about 50 ps planned | 124.5 ps at SS, 92.7 ps at FF | 130.7 ps at SS, 93.8 ps at FF | missed |
| Macro clock lead at FF | 40 to 60 ps | 1 of 24 macros inside | 2 of 24 macros inside | missed |
| SLVT share | at most 28% | 5.65% of cells | 5.29% of cells | met |
| Hold-buffer area | under 10% | 2.60% (7,260 cells) | 3.08% (8,451 cells) | met |
| Utilization | 56% | 59.4% routed (cells, taps and macros) | not measured | met |
| Outline | 1.6:1, frozen | 358.3 x 224.1 um, 1.599 | same outline (frozen check) | met |
| Scan | 15 core chains within 1%, one ring chain | 1222 to 1223 flops, ring chain 67, shift simulation 16 of 16 | shift simulation 16 of 16 | met |
| Global route overflow | none | 869 tracks after five rounds | 338 tracks at the ECO's route | missed |
| Detailed routing | no violation | 6 router markers after 16 passes, at one spot; 7 in the routing check | 4 markers after 16 passes, at A0's spot | missed |
| DRC | no class beyond a stock block's | 8 markers of M4.AUX.3 and M4.S.1 at that spot | 8 markers of M4.AUX.3 and M4.S.1 at the same spot | missed |
| LVS | no open or short | 3 shorts at that spot | 2 shorts at the same spot | missed |
| Static IR drop | at most 3% per rail | 2.90% on VDD and 2.56% on VSS | 2.89% on VDD and 2.53% on VSS (worst cell in the run's voltage files) | met |
| Power (sign-off workload, TT) | none set | 245.7 mW (173.7 mW in the cells and macro views, 72 mW added for the macros) | 247.7 mW | measured |
| B0 gap | about 2,000 cells | 12,692 cells predicted | 10,160 added or resized | missed |
| B0 ECO cells | at most 3,000 added or resized, 1% moved | | 10,160, and 811 moved against 1,600 | missed (cells), met (moved) |
| B0 equivalence and frozen items | proved, unchanged | | equiv 6 of 6, frozen 5 of 5 (tree, logic, pins, pin order, outline) | met |

CI (`make ci`) passed in 1,094 s (18 min) on commit 8f7cc01 on this
machine, with 6 cores, beside the routing check of a sign-off run,
within the 20 minutes aimed at. Its global placement took 574 s of
that: it converges and stops its routability rounds at the flow's
congestion target (`runs/grt_12_channel_shares.rst`), and the early
sign-off run and the scan shift simulation run beside it on the first
placement pass. On commit d45e7c2, beside two flow runs, CI took
1,337 s, and on commit 1418fc0, alone, 1,570 s.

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
  measures 18 cycles (`bench_first_word_cycles_behind_commands`). A first
  word of bytes past 127 waits for head word 2 or 3, and the plan's case
  (a delete of bytes 0 to 191 and seven 1-byte overwrites) measures 18
  cycles as planned and 19 right behind its commands
  (`bench_first_word_cycles_past_byte_127`). Both are outside the
  target and have figures of their own.
- The `rtl` check of sign-off reads about 10,400 registers as different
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
- The router leaves markers under a core M5 power strap pair beside
  payload macro 2, where two columns of wrapper registers stand at the
  macro's pin edge (eleven on database 06, six on database 08). The
  step that moves those cells out on the routed database (`make
  route-fix`) left 184 markers among the moved cells on database 08.
  Keeping the wrapper registers off the straps at placement cleared
  that spot on database 09, but 439 markers appeared in front of the
  staging column, where a strap pair left three register columns in
  each strip. The strips hold four columns since database 10, which
  was not routed, so that cause is not yet tested.
- The repair on the global route runs in a session of its own, since
  after the macro trim's edits `repair_design` stopped on EST-0104 in
  the same session. It judges nets by the guides read from the
  database and new nets by the placement estimate. Database 09 routed
  the repaired nets on an empty grid; database 10 routed every net
  again, and setup fell from -78.5 ps on the repair's estimate to
  -170.9 ps on the new routes.
- Global placement diverges after its second timing-driven pass and
  goes back to a snapshot at about 21.5% overflow (databases 09 and
  10), so the placement of the units around the staging column is left
  to where the snapshot falls. Moving that pass to 35% overflow or
  keeping both passes virtual converged but left the repair at
  placement at -86.4 ps and -1,400.1 ps (`runs/place_18_timing_passes.rst`). On the RTL that keeps every select copy it converged
  (iteration 1,388, CI on commit 140a6a9), which one netlist does not
  show to be a cure.
- The placer fills C1, C2 and C3 to about 40% each, and C2 cannot hold
  every unit that the floorplan gives it at that density, so most of
  the packer ring lies east of the staging column (database 10).
- Sign-off's DRC ran the kit's deck on 166 of the die's 828 windows.
- Icarus cannot read the RTL (it refuses loop variables as indices of
  the outer dimension of packed arrays), so the four-state reset check
  runs on the synthesized netlist with the kit's cell models.

## Listed misses

Each row of `signoff/pending`, with its figure. A0's rows give routed
database 12, the best A0 so far; release 1.0 (database 08) misses more,
as the table above shows. B0's rows give ECO 03 on database 08, since
no B0 has been routed on database 12.

- `prw:slack`: setup -57.5 ps at SS (733 endpoints), hold -4.2 ps at
  FF (16 endpoints), after five attempts (databases 05, 06 and 08, the
  routed ECO of detailed route 07, database 09 and database 12).
- `prw:electrical`: 98 data pins over 150 ps at SS, worst 448.8 ps on a
  `test_mode` net.
- `prw:routing`: one router marker at a staging pin, after three
  attempts (the route fix step, database 09, database 12).
- `prw:rtl` (a fault of the check): 10,041 of 19,011 registers read as
  different from the RTL.
- `placed_cells`: the planned size corrected to about 125,000
  synthesized cells against the requirements' 50,000.
- `clock_tree`: flop skew 84.8 ps at SS, 11 of 24 macros outside their
  window at FF.
- `b0_gap`: 2,512 cells predicted against about 2,000 (101 hold
  endpoints, 2,411 data nets), with the hold threshold corrected after
  database 12.
- `macro_power`: the locked macro power is added to the views' own 2.8
  mW per macro (245.7 mW in all).
- `prw_b0:slack`: setup -307.1 ps at SS (4,359 endpoints), hold -3.0 ps
  at FF in func and -14.4 ps in shift.
- `prw_b0:electrical`: 3,747 data pins over 100 ps at SS, worst
  513.5 ps.
- `prw_b0:lvs`, `prw_b0:drc`: 2 shorts and 8 DRC markers.
- `prw_b0:clocks`: port-register skew 76.4 ps at SS on the frozen tree.
- `prw_b0:routing`: 4 router markers, 3 of them shorts, at A0's spot.
- `prw_b0:goals:eco_cells`: 10,160 cells added or resized against 3,000.
- `prw_b0:rtl` (a fault of the check): as on A0.

## Using it

Tools: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys
(`read_slang`), Verilator 5, Icarus Verilog, Python 3 and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench with coverage and mutants, the flow to global placement, floorplan and scan check, scan shift simulation, early sign-off (18 minutes here on 6 cores on commit 8f7cc01, of which global placement took 10) |
| `make bench` | `signoff run` on the testbench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement and setup repair |
| `make route` | the clock tree, the project's global route steps (the route with clock-net splits and the macro clock trim, then slew, setup and hold repair on its parasitics) and detailed routing |
| `make route-eco` | the routed ECO: clock-wire splits and slew, setup and hold repair on the routed database with its extraction, then global and detailed routing (not part of `make final`, since on database 06 it ended worse, `runs/drt_07_route_eco.rst`) |
| `make route-fix` | moves the cells out of a box at the M5 power straps next to each router marker and routes their nets again around the kept wires (not part of `make final`, since it left 184 markers on database 08; `runs/fix_01_router_markers.rst`) |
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
| `make eco` | the B0 ECO on A0's routed database and sign-off's extraction of it (`make a0-extraction`) |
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
