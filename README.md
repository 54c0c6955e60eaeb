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
flow through placement are in place; timing at placement is not yet
closed, and the clock tree, routing and sign-off runs are still to come.
The table below says what each figure rests on.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput (`bench_mpps`) | at least 200 Mpps | PENDING | `+test=workload` |
| First-word latency (`bench_first_word_cycles`) | at most 16 cycles | PENDING | `+test=latency` |
| Testbench runs | all pass | PENDING | `make bench` |
| Line and branch coverage | 90% | PENDING | `make bench` |
| Synthesized cells | about 50,000 placed, 150,000 synthesized at most | PENDING | `make synth` |
| Setup slack at placement, SS, `func` | -50 ps or better | PENDING | `make place` |
| Utilization | 56% | PENDING | `make check-floorplan` |
| Outline | 1.6:1 | PENDING | `make check-floorplan` |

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
