# PRW: packet edit-list rewriter

The PRW is one tile of a router network processor. Threads post insert,
delete and overwrite commands against the first 256 bytes of a packet;
at commit the tile sorts up to eight commands, resolves their overlaps,
reads the original head from the packet buffer and sends the rewritten
head out as 64-byte words, one a cycle, at up to 200 million commits a
second. It is built in ASAP7 at 1.0 GHz as one flat block with 24 SRAM
macros (8 edit-list banks, 8 payload banks, 4 head-staging and 4
output-FIFO macros).

![placed design](doc/place.png)

The design is **not signed off**. The RTL, testbench, constraints and the
flow through placement are in place and the function targets are met;
setup timing at placement is 387 ps short, in the payload read path
to the lanes and the output FIFO's count behind `out_ready`, and the
clock tree, routing and sign-off runs are still to come.
`signoff/pending` lists every open item with its figure.

## Targets and results

Function figures come from `signoff run --only lock,design,bench,coverage,mutants`
on commit 52daf54 with the bench of commit 9f2581f; layout figures
from placement 04 (`runs/place_04_issue_window.rst`), at SS in `func` with
scan flops, OCV and uncertainty, on ideal clocks.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Throughput (`bench_mpps`) | at least 200 Mpps | 207.3 Mpps | met |
| First-word latency (`bench_first_word_cycles`) | at most 16 cycles | 16 cycles | met |
| Testbench runs | all pass, under 40 s | 12 of 12 pass, 12.6 s | met |
| Line and branch coverage | 90% each | 99.85% and 99.54% | met |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | met |
| Synthesized cells | 150,000 at most | 122,337 (first synthesis 176,914) | met |
| Placed cells | about 50,000 planned | 143,947 | missed |
| Setup WNS at placement | -50 ps or better | -387 ps | missed |
| Hold at placement, FF, ideal clocks | 0 ps or better | +28.8 ps | met |
| Utilization | 56% | 55.4% | met |
| Outline | 1.6:1 | 363.6 x 227.3 um, 1.599 | met |
| Packer lanes (`PACKER_LANES`) | 1 to 2 | 2 (one lane gives 112 Mpps) | met |
| Clock tree, routing, DRC, LVS, IR drop, power | sign-off | not run yet | open |

The die is 363.6 x 227.3 um (82,646 um2) and the core 359.3 x 223.0 um
(80,124 um2), sized by the flow from the synthesized cell area of
placement 04. The outline is not yet frozen.

Known weaknesses:

- Two control mutants survive: the planner's room test at a backlog of
  exactly five words, and the register error bit taken a cycle early.
  Probes in a scratch copy of the bench showed neither changing an
  output value; that is not a proof.
- The latency target holds for a commit whose commands were accepted at
  least eight cycles earlier, as the interface states. A commit right
  behind its commands measures 19 cycles.
- Scan flops are in place but the chains are not stitched, so
  `scan_out` is still driven 0.

## Using it

Tools: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys
(`read_slang`), Verilator 5, Python 3 and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, bench with coverage and mutants, placement, floorplan check, early sign-off |
| `make bench` | `signoff run` on the testbench, coverage and mutants |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every run's output and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the macro simulation models |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | case files written by the model |
| `constraints/` | the SDC for both modes |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface, plan, integration notes and the design review |
| `runs/` | the run table and a record of each deciding run |
