PRW plan
========

The PRW is one tile of the network processor. It rebuilds the first 256
bytes of a packet from the original head and up to eight edits, and sends
the result out as 64-byte words at one word a cycle. It is built in ASAP7
at 1.0 GHz as one flat block with 24 SRAM macros. What is seen at its
ports is specified in the interface note, and this note covers how it is
built.

Segments
--------

The rebuild is planned as a list of segments in output order. A segment
moves 1 to 64 bytes from one source to consecutive output bytes:

- a copy of original head bytes `[s, s+n)` with `n <= 64`, which may cross
  one head-word boundary, or
- a run of payload bytes `[c, c+n)` of one slot, with `c + n <= 32`.

The canonical plan is built like this. The boundaries of the kept
deletes and overwrites (`offset` and `offset+length`), the insert offsets,
0 and `L` cut the original head into elementary intervals. Walking the
head from byte 0, at each position `p` the inserts with offset `p` give
one payload segment each, in slot order. Each elementary interval that
starts at `p` then gives one payload segment `[p-offset, end-offset)` of
the deciding overwrite, nothing for a deciding delete, or copies when no
command covers it. Adjacent elementary intervals with the same decision
(the same overwrite slot, or both copies) are merged first, unless an
insert sits at the join. A copy run
longer than 64 bytes is cut into segments of 64 bytes from its start,
and the rest. An empty plan still closes the head with one empty word.

Each segment carries its destination, the output byte where it starts,
which is the sum of the lengths of the segments before it.

Throughput case. Four 8-byte overwrites or inserts that split the head
into five copy runs of at most 64 bytes give nine segments, two a cycle
in five cycles, so one commit leaves every five cycles (200 Mpps). The
output side then carries four or five words in those five cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Command intake
     - `prw_cmd_intake`
     - command and commit ports, checks, slot counts, four-entry command buffer writing up to two commands a cycle, busy contexts, edit-list and payload writes, the commit read of the edit lists
   * - Commit sorter
     - `prw_sorter`
     - range check against `L`, sort of the eight keys {offset, insert first, slot}
   * - Planner
     - `prw_planner`
     - elementary intervals, decisions, segment list, destinations, two segments a cycle, staging and payload read scheduling
   * - Staging
     - `prw_stage`
     - staging slots, head requests and both credit counts, return beats into the staging macros, skid buffer
   * - Rotator
     - `prw_rotator`
     - per lane, a byte merge of the two window words by the start offset (or one payload word) and one 64-byte rotation, so that segment byte `k` sits at position `(d + k) mod 64` for destination `d`
   * - Packer
     - `prw_packer`
     - four-word ring in which every byte takes a lane's byte at the same position, complete words out in the cycle they complete
   * - Output FIFO
     - `prw_out_fifo`
     - even words in quarters 0 and 1 and odd words in quarters 2 and 3, written straight from the packer and read alternately, descriptor queue, output register
   * - Register ring
     - `prw_ring_node`, `prw_regs`
     - ring node in `ring_clk`, request and acknowledge crossing, core registers

Wrappers: `prw_sram_64x256`, `prw_sram_64x28` (input registers and macro),
`prw_clock_gate` (`ICGx1_ASAP7_75t_R`, test enable on `scan_en`),
`prw_sync` (two flip-flops) and `prw_reset_sync`.

Size
~~~~

The requirements estimated about 50,000 cells. The frozen RTL with
`PACKER_LANES` at 2, the only setting that meets the throughput,
synthesizes flat to 122,042 cells, of which 18,600 are flip-flops, and
the planned size is corrected to about 125,000 synthesized cells.
Placement 13 held 133,651 cells with scan, taps and placement repair.
Nothing is padded or cut to approach the first estimate. Most of the
count is the 512-bit datapath: two lanes of six-level rotators with
their select copies, the staging and macro write-data registers, and the
FIFO pair and output registers.

With `PACKER_LANES` at 1 one segment issues a cycle, so a first word of
`s` segments leaves in cycle `7 + s`. The throughput and latency targets
apply to two lanes.

The breakdown by unit comes from a synthesis of the same RTL with the
hierarchy kept (`make unit-cells`), which gives 132,801 cells
because no logic is shared across unit boundaries:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Rotators (two lanes)
     - 33,112
     - 1,644
   * - Planner
     - 18,052
     - 2,209
   * - Output FIFO, with its four wrappers
     - 17,300
     - 3,169
   * - Sorter
     - 17,208
     - 1,680
   * - Command intake
     - 14,628
     - 1,578
   * - Packer
     - 13,362
     - 2,236
   * - Staging, with its four wrappers
     - 12,753
     - 3,428
   * - Payload wrappers (eight)
     - 4,400
     - 2,160
   * - Register ring, registers and reset synchronizers
     - 1,147
     - 230
   * - Edit-list wrappers (eight)
     - 816
     - 288
   * - Total
     - 132,801
     - 18,622

Pipeline
--------

The cycle of the commit handshake is cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - commit handshake; the edit-list read registers and the head request load from the commit port
   * - 1
     - edit-list read in the macros; `pb_req_valid` high
   * - 2
     - read data at about 240 ps; range check and key compare, captured at the sorter
   * - 3
     - sort and elementary intervals
   * - 4
     - decisions, segment list, lengths
   * - 5
     - first pair issued; its payload words and head word 0 were read ahead
   * - 6
     - both lanes select and rotate their source bytes
   * - 7
     - first pair merged into the packer ring
   * - 6 + p
     - the last of the first word's `p` pairs merged, and the word loaded into the output register
   * - 7 + p
     - `out_valid`

A first word of up to nine pairs (seventeen segments, the eight-edit
worst case) therefore leaves by cycle 16. With the packet buffer at its
fastest, beat `w` reaches the staging macro input registers at the end
of cycle `3+w` straight from the pins, and head word `w` serves segments
issued from cycle `5+w`. A first word whose copies come from head words
0 and 1 meets the limit, which is why the latency target names byte 127.

To save the read cycle, the lanes use data already held at the macro
outputs. A macro output keeps the last word read until the next read of
that macro. A read issued in cycle `r` is in the macro input registers at
the end of `r`, is sampled by the macro at the end of `r+1`, and is seen
from cycle `r+2`. A segment issued in cycle `t` uses the staging macro
outputs in cycle `t+1`. Each lane selects its payload word already in
the issue cycle and registers it in C1, so that the long wire from the
payload columns to the merge starts at a flip-flop. The planner
therefore issues each staging read at least one cycle, and each payload
read at least two cycles, ahead of the first segment that needs it, and
never in a cycle before the last segment that needs the old word. It
reads the next commit's payload words and first head words as soon as
the current commit has no later segment that needs those macros.

The planner issues two segments in a cycle only when:

- every head word and payload word that both need is held at the macro
  outputs in the cycle in which its lane uses it, and
- the packer ring has room for both, counting the words that will have
  drained by the cycle in which the pair is merged. The output FIFO space
  for a commit's words is reserved before its first segment issues, so
  the ring always drains one complete word a cycle.

Otherwise one segment issues. When that segment is the last of its
commit, lane 1 can take the next commit's first segment in the same
cycle, provided it is one piece of under 64 bytes held at the macro
outputs, the next commit's FIFO words are covered and the ring has room.
It then starts the next output word. A nine-segment commit has one such
idle lane slot, so a late head word no longer costs a cycle. In every
other case lane 1 idles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Instances
     - Organisation
   * - Edit list
     - `fakeram7_64x28`
     - 8
     - `g_slot[k].u_edit_list.u_ram`
     - bank k = slot k, address = context
   * - Payload
     - `fakeram7_64x256`
     - 8
     - `g_slot[k].u_payload.u_ram`
     - bank k = slot k, address = context, 32 bytes
   * - Head staging
     - `fakeram7_64x256`
     - 4
     - `u_stage.g_bank[b].g_half[h].u_staging.u_ram`
     - bank b = word bit 0, half h = bytes 32h to 32h+31, address = {slot, word bit 1}
   * - Output FIFO
     - `fakeram7_64x256`
     - 4
     - `u_out_fifo.g_quarter[q].u_fifo_ram.u_ram`
     - two consecutive output words per entry, 64 entries

Edit-list entry (28 bits): opcode in bits 1:0, offset in 10:2, length in
19:11, bits 27:20 written as 0.

Every macro input is driven from a register in the wrapper, placed at the
macro's pin edge. The 64x256 wrappers are the exception for the enable
and address: the read and write requests are registered as they arrive,
and one gate forms the macro's enable, write enable and
address from them. The planner decides its reads late in the issue
cycle, so the read register may then stand between the planner and the
macro. Reads win over writes at a wrapper. A writer holds its write
until the wrapper reports it done.

Floorplan
---------

The tile is a rectangle 1.6 times as wide as it is high, and its core
holds the macros and the placed cells (taps included) at 56%
utilization. The macros take 16 x 1,556 + 8 x 88 = 25,600 um2 by their
LEF footprints (33.25 x 46.8 um and 14.63 x 6.0 um). The outline was
recomputed from every synthesis until it was frozen, with `A_synth` the
synthesized cell area and `m` = 2.16 um the margin between outline and
core on each side::

   A_cells = 1.2 x A_synth         (scan swap, taps, clock tree, repair)
   A_core  = (25,600 + A_cells) / 0.56
   H       = (2.6 m + sqrt(0.36 m^2 + 1.6 A_core)) / 1.6
   W       = 1.6 H

`W` and `H` are the outline, and the core is `W - 2m` by `H - 2m`,
rounded to whole sites (0.054 um) and rows (0.27 um). The frozen
outline holds the 17,946 um2 of placed cells and taps of placement 05:
a die of 358.344 x 224.100 um and a core of 354.0 x 219.8 um.
Placement 17 measured 56.5% on it.

A column of four 64x256 macros is 187.2 um high and needs its keep-out
at both ends, so the core must be at least 191.2 um high. The formula
gives that for 7,500 um2 of placed cells or more (6,250 um2 from
synthesis). With less, the columns no longer fit at 56%, and the
floorplan has to be reviewed again before the outline is frozen.

The 64x256 macros stand in four columns, and the logic that uses each
column sits in the channel that its pins face. Every macro has all its
pins on one edge, on M4, which is the west edge in orientation R0 and
the east edge in MY. From west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - W band
     - 16.6 um
     - command and commit input registers, the four-entry command buffer, slot counts, busy contexts
   * - PA
     - 33.25 um
     - P0 to P3 (`g_slot[0..3].u_payload`), MY, pins east
   * - C1
     - 31.0 um
     - payload wrapper registers, the write fan-out of both intake write ports, each lane's 8-to-1 payload read mux
   * - PB
     - 33.25 um
     - P4 to P7 (`g_slot[4..7].u_payload`), R0, pins west
   * - C2
     - 123.8 um
     - edit-list block, sorter and planner in the west part, return registers and skid buffer along the north edge, staging wrapper registers at the S pins, both lanes and the packer ring in the east part
   * - S
     - 33.25 um
     - staging (`u_stage.g_bank[b].g_half[h]`), R0, pins west
   * - C3
     - 33.2 um
     - FIFO wrapper and pair registers, descriptor queue, flop path, output control
   * - F
     - 33.25 um
     - output FIFO (`u_out_fifo.g_quarter[q]`), R0, pins west
   * - East band
     - 16.5 um
     - output register

The channel widths follow the logic that each channel holds, since the
placer fills every channel to about the same density. At 42% of the
free width C2 could not hold its units, and the placer pushed the
packer ring and a third of the lane registers into C3 and C1, whose nets
then overflowed M6 over S (global routes 10 and 11). The shares are a
flow setting (`CHANNEL_SHARES`): 7.5% of the free width for each outer
band, 14% for C1, 56% for C2 and 15% for C3. On the placement of
global route 12b C2 holds 61% of the cell area, C1 13% and C3 15%, and
every unit lies in its own channel. The outer bands keep 16 um, the
14 um that a tapped row segment needs plus the halo.

In a column the four macros are ordered by index from the top (S holds
bank 0 half 0, bank 0 half 1, bank 1 half 0 and bank 1 half 1) and
span the core height, with the spare height shared between the three
gaps (9.36 um each), which carry logic and routing across the column.

The packer ring sits in C2 beside the lanes rather than beside the
FIFO. Only the complete word and its controls (about 560 nets) then
cross S, where the two lanes' rotated words and byte masks would need
about 1,180.

The eight 64x28 macros form one block beside the sorter. E0 to E3 are
stacked in MY with their pins east, and E4 to E7 in R0 with their pins
west, 10 um apart. The sorter input register and the edit-list wrapper
registers sit in that gap, so the block is about 39.3 x 24 um. It is
placed in the west part of C2 at mid-height, because all eight banks
are read in one cycle and captured by one register, and because the
commit port drives their read registers in cycle 0.

Pins sit on the edge that faces their neighbour:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
     - Span
   * - west
     - `cmd_*`, `commit_*`
     - 327
     - M4
     - full height, `commit_*` in the middle third
   * - north
     - `pb_*`
     - 548
     - M5
     - over C2 and S, `pb_req_*` at the west end
   * - east
     - `out_*`
     - 542
     - M4
     - full height
   * - south
     - `ring_*`, `ring_id`, clocks, resets, `test_mode`, `scan_en`, `scan_in`, `scan_out`
     - 76
     - M5
     - over C2, `core_clk` at its centre

Keep-outs:

- A 2 um placement halo surrounds each macro. The banks of an edit-list
  stack stand 0.48 um apart.
- The wrapper input registers are locked in a strip beyond the halo on
  the pin edge, level with the pins they drive, before global
  placement. The strip holds four register columns clear of the core
  M5 strap pairs, so it is 6.2 to 8.7 um wide, where a fixed 6 um strip
  kept three columns wherever a pair crossed it. The floorplan check
  fails on any register that ends more than 11 um out, which keeps the
  net to its pin under the 12 um of Hold and B0 margins.
- The core reset synchronizer is fixed at the middle of the five
  handshake outputs that its output gates, so that no gated output is
  more than about 230 um of wire from it.
- Signals route on M2 to M7. M8 and M9 carry only the power mesh.
- The channels keep whitespace for the B0 ECO. Placement 17 filled the
  core to 56.5% with macros, cells and taps.

Every macro obstructs M1 to M4 over its whole area, and M8 and M9 hold
the mesh, so signals cross a column on M5 to M7. The east-west runs take
M6, with M5 and M7 for the steps north and south. A column offers about
2,900 M6 tracks (187.2 um at 64 nm), and the power stacks from the
macros' M4 pins up to M9 take about a third of them. The crossings need
about 680 nets over PA (the intake's two write ports to C1 and the
edit-list writes to C2), 670 over PB (both lanes' payload words), 560
over S and 545 over F (the output word), which leaves each column at
well under half of its free M6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Sinks
   * - `core_clk`
     - 1.0 ns
     - 10 ns
     - over 10,000 flip-flops, the 24 macro clock pins, the clock gates
   * - `ring_clk`
     - 4.0 ns, asynchronous to `core_clk`
     - 10 ns
     - about 100 flip-flops

There are two timing modes, `func` (`test_mode` and `scan_en` at 0) and
`shift` (both at 1). Capture cycles run with `test_mode` at 1 and
`scan_en` at 0 at the shift clock, and are covered by the two modes
together.

- Setup uncertainty is 30 ps in both modes. Hold uncertainty is 5 ps on
  every clock in A0 and 10 ps in B0, and the data transition limit is
  150 ps in A0 and 100 ps in B0. The flow's extra hold and slew margins
  for B0 (Hold and B0 margins) are repair targets, not constraints.
- On-chip variation is 5% each way on cells and nets. The macros have a
  typical view only, so their delays and checks take 10% each way at
  every corner.
- Setup is checked at SS (0.63 V, 100 C), hold at SS and FF. Power, IR
  drop and the clock slew limit at register pins are taken at TT.

Each domain has its own synchronizer, `u_core_reset_sync` and
`u_ring_reset_sync`. It holds two flip-flops without reset that sample
the raw reset input, so assertion is synchronized as well as release,
and its output is the second flip-flop or, when `test_mode` is 1, the
raw input.

- A reset that falls between clock edges changes nothing until the next
  edge, so no handshake output of a running neighbour's interface moves
  between its edges.
- Every control flip-flop takes a synchronous reset from that output.
  Data registers have no reset. ASAP7 scan flip-flops have no reset pin,
  which is why the reset is synchronous.
- `cmd_ready`, `commit_ready`, `out_valid`, `pb_req_valid` and
  `pb_rsp_credit` are their registers ANDed with the core output, and
  `ring_out_valid` its register ANDed with the ring output. The same
  signal that starts the internal reset therefore closes the ports.
- The synchronizer flip-flops stay out of the scan chains. In shift the
  raw reset passes the multiplexer and is timed as a shift input.
- In func the raw reset reaches only the first synchronizer flip-flop,
  bounded to one period of its clock and with no hold check. The
  synchronized reset is an ordinary timed path, buffered from the
  synchronizer near the clock pins to the control flip-flops.

The minimum reset lengths and what a reset of one domain alone does are
given in PRW interface (Resets).

The register ring reaches the core registers through a four-phase
handshake:

1. The ring node decodes a request to its own `ring_id`, holds
   `reg_write`, `reg_addr` and `reg_wdata`, and raises `reg_req`.
2. `prw_regs` sees `reg_req` through a `prw_sync` in `core_clk`, makes
   the access in one cycle, holds `reg_rdata` and `reg_error`, and
   raises `reg_ack`.
3. The ring node sees `reg_ack` through a `prw_sync` in `ring_clk`,
   takes the held read data and error, lowers `reg_req` and starts the
   response.
4. `prw_regs` sees `reg_req` low and lowers `reg_ack`. The ring node
   raises no new request before it has seen `reg_ack` low.

Every path between the two clocks is bounded to one `core_clk` period
with no hold check. The held buses are sampled at least two synchronizer
stages after they settle, so that bound is ample.

Scan is full and uses 16 chains:

- Chains 0 to 14 hold the `core_clk` flip-flops, and no core chain is
  more than 1% longer than the shortest. Chain 15 holds only the
  `ring_clk` flip-flops. No chain mixes clocks, so no lockup latch is
  needed.
- Synthesis maps to flip-flops without scan (`DFFHQNx1` and its
  sizes). After floorplan every flip-flop except the synchronizers is
  swapped to `SDFHx1`, and the chains are stitched by location after
  global placement.
- Clock gates are `ICGx1_ASAP7_75t_R` behind `prw_clock_gate`, with
  their test enable on `scan_en`, so every gated clock runs in shift.
  A gate is clocked ahead of its registers, so no gate takes an enable
  that comes late in the cycle from a port. The output FIFO's spare and
  output registers, whose loads follow `out_ready`, hold by a select.
  The spare's data register loads whenever the spare is empty or its
  word leaves in that cycle, so its select needs `out_ready` through one
  gate and not through the FIFO's whole read and write decision.
  The 64x256 wrappers' write-data registers load in every cycle, since
  the macro writes only with its registered write enable, and a free
  skid entry loads the return pins in every cycle.

The clock trees are planned as follows:

- Each clock has one tree from its pin on the south edge. `core_clk`
  enters at the centre of C2, so its trunk runs north into the middle of
  the tile.
- The 24 macro clock pins are sinks of the register tree, not of a tree
  of their own, and they are balanced early. At FF they arrive 40 to
  60 ps before the clock pins of their own wrapper registers, which
  covers the macro input hold by skew rather than delay cells (see Hold
  and B0 margins). Each macro's chain of buffers is built after the
  tree on the placement estimate and trimmed on the global route's
  parasitics, stage by stage, until its wrapper registers straddle
  50 ps.
- A gate that drives more than 40 registers is split before the tree
  is built into ICGx4 clones of at most 20 registers, grouped by
  location. The tree builder balances each gated group below its gate,
  so a large group would put its gate far up the tree, and the enable
  would lose the delay of the subtree below it.
- The slew is at most 80 ps at every pin of a tree (buffers, clock
  gates and clock pins) at every corner and in both modes, and at most
  60 ps at register clock pins at TT. The tree is built to meet 80 ps at
  SS. The wire's share of a slew does not shrink at TT as the driver's
  does, so both limits are measured on the final layout. Sign-off's
  clocks check judges the 60 ps at register clock pins, and our own
  script the 80 ps at every pin of the tree, at each corner and mode.
  A clock net that the global route shows over 65 ps, mostly one that
  runs around a macro column, gets a buffer halfway to its slow loads
  before detailed routing.

Timing budgets
--------------

The latency of the Pipeline section depends on when head words reach
the staging macro outputs. With the packet buffer at its fastest, beat
`w` is at the pins in cycle `3 + w`. It goes from the pins straight into
the staging wrapper's input registers in that cycle (into the skid
buffer only when a read holds that bank or a waiting skid entry is
written to it), so head word `w` can be read in cycle `4 + w` and
serves segments issued from cycle `5 + w`. The payload reads of the
context's words issue in cycle 3, the first cycle in which the planner
holds the commit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Commit
     - Head, at the earliest
   * - 0
     - handshake, edit-list read registers and request registers load
     -
   * - 1
     - edit-list macros read
     - `pb_req_valid`
   * - 2
     - range check and key compare into the sorter register
     -
   * - 3
     - sort, elementary intervals
     - beat 0 into the staging registers
   * - 4
     - decisions, segment list
     - beat 1 in, head word 0 read issued
   * - 5
     - first pair issued
     - beat 2 in, head word 1 read issued
   * - 6
     - first pair selected and rotated, second pair issued
     - beat 3 in, head word 2 read issued
   * - 7
     - first pair merged
     - head word 3 read issued
   * - 6 + p
     - pair `p` merged, word complete, output register loaded
     -
   * - 7 + p
     - `out_valid`
     -

A first word of `p` pairs therefore leaves in cycle `7 + p` as long as
its pair `j` (counting from 0) needs no head word beyond `j`. A pair that
needs a later word waits for it, and the words that follow wait with it.
`p` counts issue cycles. Segments issue in plan order, two a cycle, and
one issues alone when the pair would need two words of one staging bank
(0 and 2, or 1 and 3).

- The target case of nine segments, all in the first word, gives
  `p` = 5 and cycle 12.
- Seventeen segments need eight inserts or overwrites and no delete.
  Their first word then holds only original bytes 0 to 63, so `p` = 9
  gives cycle 16.
- A delete adds at most one segment where an insert or overwrite adds
  two, so with a delete among eight edits `p` is at most 8. One cycle of
  waiting for head word 1 still gives cycle 16.
- A first word that needs original bytes past byte 127, after a long
  delete, waits for head word 2 or 3. A delete of bytes 0 to 191
  with seven 1-byte overwrites at 193, 195 and so on to 205 gives
  `p` = 8 with head word 3 in its first pair, so the first pair issues
  in cycle 8 and the word leaves in cycle 18.

The 16-cycle bound therefore holds for every commit whose first output
word holds no original byte past byte 127.

Every port budget is counted from the mean clock arrival at the
registers. Inside the tile a path has the cycle minus the neighbour's
share and the 30 ps of uncertainty, and the capture register's setup
and the wire come out of that. The neighbours' shares are listed in
PRW integration (Port budgets). Gate levels are counted at about
16 ps each at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Inside the tile
     - Between pin and register
   * - `cmd_*`, `commit_*` inputs
     - west
     - 570 ps
     - the input registers and their load enable, and the commit fast path (handshake AND, up to 250 um of buffered wire to the edit-list read registers and the request registers), about 25 levels in all
   * - `cmd_ready`, `commit_ready`
     - west
     - 570 ps
     - register in the W band and the reset AND
   * - `pb_*` inputs
     - north
     - 420 ps
     - the beat into the staging wrapper registers over up to 180 um (bank decode into the write enable, data into the write-data mux, whose select is a register) and into the skid buffer, the beat's valid and bank into the return-credit register, `pb_req_credit` into the credit counter, about 15 levels
   * - `pb_*` outputs
     - north
     - 420 ps
     - register beside the pin, reset AND on `pb_req_valid` and `pb_rsp_credit`
   * - `out_ready`
     - east
     - 520 ps
     - the load enable of the output register (a buffer tree to 541 flip-flops) and the pop decision ahead of the registers in C3, about 20 levels
   * - `out_*` outputs
     - east
     - 520 ps
     - output register in the east band, reset AND on `out_valid`
   * - ring ports
     - south
     - 1,970 ps of `ring_clk`
     - ring node registers, no logic
   * - every port in shift
     -
     - 5,970 ps
     - first or last flip-flop of a chain, test controls

The beat has to reach the staging wrapper registers in its own cycle,
with no port register ahead of them. Otherwise head word 0 serves no
segment before cycle 6, and every latency grows by one.

The macros' only timing view gives a read of 218 ps from the clock pin,
240 ps with the 10% derate, and 50 ps of setup and hold on every input.
A cycle that starts with a macro read leaves about 700 ps for logic.

- Edit-list banks into the sorter register (cycle 2) need the range
  check against `L` and the first key compares, about 200 ps.
- FIFO macros into the output register need the flop-path mux and the
  crossing of F, about 100 ps.
- Staging and payload macros into the lane registers (cycle 6) are the
  longest, as below.

The lane cycle takes the macro read (240 ps), the payload 8-to-1 mux
and the crossing of PB (about 100 ps), the source select and the merge
of two head words by start offset (about 40 ps), and six rotator levels
with their select buffering (about 160 ps), then setup and uncertainty
(55 ps). That is about 600 ps. Each select register is duplicated per
64 bits in each level, so no select drives more than 64 mux bits.

The packer cycle (cycle 7) takes the lane register, the precomputed
byte masks and ring word index, the byte merge into the ring, and the
fill and word-complete test, about 200 ps at SS. The fill loop holds
only the mask merge, the fill count and the test, because destinations
and masks come from the planner. The output FIFO reserves a commit's
words before its first segment issues, so the ring drains a complete
word every cycle and the planner can count the words that will have
drained by the merge cycle.

At 200 Mpps the intake sees four commands in every five cycles. Each
command writes one edit-list bank and one payload bank, so a period
needs four edit-list writes and four payload writes. The commit read
takes all eight edit-list banks for one cycle, and the rebuild reads
each payload bank at most once, with reads winning at the wrapper. With one
write a cycle the four remaining cycles would all be needed, and a
payload read in the way would push a command into the next period.
The intake buffer of four writes two commands a cycle when their slots
differ, which gives eight slot writes in the four cycles that the
commit read leaves, against four needed.

Power
-----

Sign-off measures 233.8 mW at TT on routed database 05, 140.9 mW of it in
the macros. At 0.7 V that is 334 mA on each rail. The static drop is held
to 3% per rail (21 mV) at TT, counted from the NP's bumps, and the NP's
own drop up to them is outside this budget.

The edit-list banks set the grid. A bank is 14.63 x 6.0 um and draws
about 16 uA/um2, four times the core average, and the eight banks stand
in two stacks of four, 0.48 um apart. On routed database 05 the drop was
113 mV at the banks and 58 mV at the median cell. Rerunning sign-off's own
analysis with one layer group made ideal at a time gave this split at the
worst bank:

.. list-table::
   :header-rows: 1

   * - Layer group
     - Median cell
     - Worst bank
   * - M8, V8, M9 and the feed points
     - 53.6 mV
     - 65.6 mV
   * - M7, V7
     - 14.8 mV
     - 33.8 mV
   * - M6, V6
     - 5.3 mV
     - 47.2 mV
   * - M5, V5
     - 6.6 mV
     - 28.8 mV
   * - V1 to V4
     - 2.0 mV
     - 16.1 mV
   * - M1, M2 rails
     - 0.2 mV
     - 2.6 mV

The groups overlap, since an ideal layer also shortens lateral paths in
the others. With an ideal mesh the median cell drops only 4.2 mV, so the
core's lower stack at its present pitches fits in 11 mV, and the mesh and
the banks' own grid are where metal is needed. We split the 21 mV into
10 mV for the mesh and 11 mV from M7 down to the rails.

- Cell rails are M1 and M2 followpins (0.018 um at 0.54 um per net).
- M5 straps in the core are 0.12 um pairs every 5.4 um, and M6 pairs are
  0.288 um every 10.8 um. A denser core M6 made global placement diverge.
- M7 pairs are 0.544 um every 21.6 um.
- M8 and M9 carry no signal. Both are 2.0 um straps (the deck's maximum)
  at 1.0 um spacing, 6.0 um per net, so each net has a third of each
  layer. V8 arrays use a 0.114 um cut pitch and V6 arrays 0.34 x 0.08 um,
  since the default arrays break the deck's cut spacing.
- Each edit-list bank has its own grid with no halo above and below:
  M5 straps 0.216 um wide every 1.08 um, M6 pairs 0.288 um every 2.0 um
  (three per bank) and two M7 pairs 7.2 um apart that line up through
  the stack and meet every M8 strap crossing it.
- The 64x256 macros have M5 straps every 2.7 um to the core M6, with a
  halo of 1 um above and below so that the core M5 reaches the first
  rail past the row halo.
- The NP's bumps are 16 um pads in rows 25 um apart that alternate
  between VDD and VSS, 50 um apart in a row and shifted by 25 um from
  row to row (28 per net, about 12 mA each). Each bump feeds the M9
  straps of its net under the pad at three points each.

We built this grid on a copy of routed database 05, in place of the old
one, and ran sign-off's ir check on it (`signoff run --only ir`, which
also measured the power again at 234 mW):

.. list-table::
   :header-rows: 1

   * - Rail
     - Median cell
     - Worst
     - Edit-list banks
   * - VDD
     - 5.9 mV
     - 14.8 mV (2.11%)
     - 11.2 mV
   * - VSS
     - 5.3 mV
     - 13.2 mV (1.89%)
     - 11.2 mV

With an ideal mesh the VDD figures fall to 3.8 mV at the median cell,
11.6 mV at the worst cell and 8.1 mV at the banks. The mesh therefore
takes about 3 mV of its 10 mV, and the lower stack takes 11.6 mV at the
worst cell, slightly over its 11 mV share. With core M7 pairs every
10.8 um instead of 21.6 um, sign-off's ir check gives 11.8 mV on VDD
and 11.1 mV on VSS, but global placement diverged on that grid in both
runs we made, before the placer settings of placement 15. We keep
21.6 um, and the 6 mV left under 21 mV covers the lower stack's excess.

Routed database 06, placed and routed on this grid, reads 2.28% on VDD
(15.9 mV at worst, 5.7 mV on average) and 2.01% on VSS in its whole
sign-off run, at 245.9 mW. Routed database 08, built by the same flow
from a clean checkout, reads 2.90% on VDD (20.3 mV at worst) and 2.56%
on VSS at 245.7 mW. Its worst tile, x = 89.6 to 134.4 um and y = 134.5
to 179.3 um, rose from 14.5 to 20.3 mV, while the other tiles moved by
3 mV at most (Detailed route 08 in the run records). In both databases
the worst point is the same row end, at x = 99.1 to 99.5 um and y =
151.5 um, where the rails stop at a macro's edge; which cells draw the
extra current there was not traced.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below come from the whole sign-off run on routed database 05,
at TT in `func` on the `test=workload` bench run (10,194.5 ns, 2,000
commits and 9,603 output words). `scripts/power_by_unit.py` reads that
run's per-instance power and the final netlist (`make power-units`). Of the
233.8 mW, 161.8 mW is in the instance table and 72.0 mW is the
`power.macro_mw` figure that sign-off adds for each macro.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - Clock buffers and inverters
     - 4,871
     - 25.2
   * - Clock gates
     - 616
     - 1.0
   * - Register clock pins
     - 
     - 18.4
   * - Registers, data
     - 18,418
     - 5.5
   * - Combinational logic
     - 92,639
     - 18.6
   * - Repair buffers
     - 21,172
     - 21.3
   * - Hold buffers
     - 9,748
     - 2.2
   * - I/O buffers
     - 1,257
     - 0.8
   * - Macros, Liberty
     - 24
     - 68.9
   * - Macros, `power.macro_mw`
     - 
     - 72.0
   * - Total
     - 
     - 233.8

The clock pin of a register is not reported apart. We take as its share
the internal power of a register of the same cell whose output never
switched in the workload, 1.25 uW for `SDFHx1_ASAP7_75t_L`, and leave
the rest as data. The clock network then takes 44.7 mW, of which 18.4 mW
is in the registers. Sign-off counts 26.7 mW as clock because it also
counts 0.5 mW of buffers that the script puts in the logic.

Most combinational cells have no hierarchical name. Each one is given to
the unit that holds most of its fanout, where a fanout pin on a named
register, macro or clock gate votes for its unit and a pin on another
unnamed cell passes on that cell's shares. A cell that reaches no unit
takes the majority of its drivers (2,733 cells). Every cell was
attributed in this run. Dividing each cell over all the units it reaches,
instead of giving it to the majority, moves at most 0.8 mW (packer).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (gated)
     - Clock tree and pins
     - Registers and logic
     - Buffers
     - Macros, Liberty
     - Total
     - With `macro_mw`
   * - Payload wrappers
     - 2,153 (0)
     - 5.8
     - 4.6
     - 4.0
     - 22.9
     - 37.3
     - 69.3
   * - Staging
     - 3,384 (2,076)
     - 11.3
     - 3.0
     - 4.3
     - 12.0
     - 30.5
     - 46.5
   * - Output FIFO
     - 3,133 (0)
     - 8.3
     - 4.6
     - 5.9
     - 11.3
     - 30.1
     - 46.1
   * - Edit-list wrappers
     - 224 (160)
     - 0.6
     - 0.2
     - 0.2
     - 22.6
     - 23.6
     - 31.6
   * - Rotator, lane 0
     - 820 (531)
     - 2.7
     - 4.0
     - 2.8
     - 
     - 9.5
     - 9.5
   * - Rotator, lane 1
     - 808 (521)
     - 2.4
     - 4.0
     - 2.9
     - 
     - 9.2
     - 9.2
   * - Packer
     - 2,236 (2,048)
     - 4.3
     - 1.6
     - 1.6
     - 
     - 7.5
     - 7.5
   * - Sorter
     - 1,670 (0)
     - 4.3
     - 0.4
     - 0.4
     - 
     - 5.0
     - 5.0
   * - Planner
     - 2,208 (1,854)
     - 2.0
     - 1.3
     - 1.1
     - 
     - 4.3
     - 4.3
   * - Command intake
     - 1,552 (1,128)
     - 2.6
     - 0.5
     - 1.2
     - 
     - 4.3
     - 4.3
   * - Register ring
     - 230 (0)
     - 0.4
     - 0.0
     - 0.0
     - 
     - 0.5
     - 0.5
   * - Total
     - 18,418 (8,318)
     - 44.7
     - 24.1
     - 24.2
     - 68.9
     - 161.8
     - 233.8

A register counts as gated when a clock gate feeds its clock pin through
buffers only. Buffers are the repair, hold and I/O buffers.

Macro power
...........

Both macro views give the clock pin 1.345 pJ on each edge with no
condition, and 128.9 uW of leakage, whatever the macro's size. At 1 GHz
that is 2.82 mW for every macro, accessed or not. The enable, address
and data pins take 0.013 pJ a transition, which adds at most 0.01 mW.
The rest of the spread is the switching of the read-data nets. The
access rate of `ce_in` therefore hardly enters the figure.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Liberty, each
     - Requirement, each
     - Sign-off, each
     - Sign-off, all
   * - `fakeram7_64x256`
     - 16
     - 2.82 to 3.05 mW (mean 2.89)
     - 4 mW
     - 6.89 mW
     - 110.2 mW
   * - `fakeram7_64x28`
     - 8
     - 2.82 to 2.84 mW (mean 2.83)
     - 1 mW
     - 3.83 mW
     - 30.6 mW

Sign-off adds `power.macro_mw` to the Liberty figure, so the requirement's
4 mW and 1 mW are counted on top of a view that already charges 2.8 mW
per macro. Taken as the whole macro power, as the plan intended, the
macros would be 72 mW and the total 164.9 mW. The drop analysis sees
140.9 mW of macro power instead, and its worst point is at the edit-list
stack, where each 64x28 bank is charged 3.83 mW against 1 mW.

Units that spend more than they need
....................................

The logic takes 93 mW against the 40 mW planned. Most of the excess is
the clock (44.7 mW), the repair buffers (21.3 mW) and registers that
load in cycles when nothing needs them:

- The 64x256 wrappers load their 256-bit write-data register in every
  cycle (`prw_sram_64x256`, write data). The 4,096 registers take
  5.1 mW at the clock pins and 2.4 mW as data, plus their share of the
  leaf clock tree, about 1.3 uW a register. In the payload wrappers the
  write request comes from a register in the intake, so the register can
  sit behind a clock gate on `wr_en`, as in `prw_sram_64x28`. That saves
  about 5.5 mW of the 6.5 mW that the 2,048 payload registers cost. The
  staging and FIFO wrappers have no early enable and keep the load.
- The intake drives every payload bank's write data from the bus that
  the bank last selected, valid or not (`prw_cmd_intake`, bank writes),
  so all 2,048 inputs follow the buses. Forcing the data of a bank to
  zero while it is not written stops that. The payload unit's logic and
  buffers, 7.3 mW, bound the saving.
- The sorter's two register stages load in every cycle without an
  enable (`prw_sorter`, first and second stage registers), while a
  commit enters once every five cycles. Its 1,670 registers cost 4.3 mW
  of clock. A clock gate per stage on `sort_valid` and `a_valid` would
  save about 3.4 mW, once `sort_valid` is shown to settle ahead of the
  gate's early clock.
- The FIFO descriptor queue (32 entries of 30 bits) holds by a select on
  the free-running clock, and one entry is written per commit. A gate
  per entry would save about 2.2 mW, with the same timing check on
  `word_valid`.
- The skid entries of the staging unit load the pins whenever they are
  free, which is almost every cycle, by design. They cost 3.5 mW in the
  registers and most of the staging clock tree (7.1 mW, with the four
  gates cloned to 120).
- The 20,727 `place` buffers from placement repair take 20.5 mW, more
  than the combinational logic. They sit mostly on the 512-bit paths of
  the FIFO, staging, payload and rotator units.

The rotators, packer and planner spend about what their function needs.
The packer's byte gates keep 2,048 of its 2,236 registers off the clock.

The workload is the throughput case at 206.5 Mpps with `out_ready`
always high. It never writes the output FIFO macros, and no commit uses
slots 4 to 7, so those edit-list and payload banks are never accessed.
The logic figures are therefore close to the peak commit rate. The FIFO
write path, the 8-edit sort and output back-pressure are not exercised,
and the macro figures would not change with them because the Liberty
view charges the clock pin alone. Glitch power is left out, since the
activity comes from a run without cell delays.

None of these changes is made yet. Each is an RTL change after the
freeze, whose reason is this report, and each needs the bench, coverage
and mutants again and a new layout.

Hold and B0 margins
-------------------

B0 is a script on the A0 routed database that tightens hold uncertainty
to 10 ps and the data-net transition limit to 100 ps. It works within
these limits:

- at most 3,000 cells added or resized, and at most 1% of instances
  moved
- the clock tree, the macros and the flip-flops frozen
- setup WNS at SS not below zero, the SLVT share and the hold-buffer
  area within their limits, and the netlist proved equivalent to A0's

Two kinds of repair cannot fit in that. The extra 5 ps of hold
uncertainty turns every macro input with less than 5 ps of A0 slack
into a violation. All 264 inputs of a 64x256 macro see one clock
arrival, and neither that clock nor the driving flip-flops may change,
so one such macro can cost 264 delay cells, and twelve would pass
3,000. The second kind is the net from a frozen flip-flop to a macro
input. An LVT `SDFHx1` reaches 100 ps at SS at about 7.6 fF, and the
macro pin takes 5 fF of that, so beyond about 12 um of wire the net
passes 150 ps but not 100 ps. A0 is therefore built with two margins.
They are targets of the repair on the global route, while A0's
constraints keep 5 ps of hold uncertainty on every clock and the 150 ps
transition limit, and nothing checks the margins after routing:

- Macro input hold is repaired with 10 ps of margin at FF, in both
  modes. With the 10% derate a macro input needs 55 ps of hold,
  and an `SDFHx1` at the pin edge gives about 30 ps at FF, so the early
  macro clock of Clocks and resets covers the rest.
- Every net from a flip-flop to a macro input is sized for 100 ps at SS
  in A0. About 4,500 nets are held to it by placing the wrapper
  registers at the pin edge and by a stronger driver where needed.

Both margins are repaired on the global route's parasitics, after the
tree and before detailed routing (`flow/grt_repair.tcl`):

- Hold is repaired to 10 ps beyond A0's own limit at FF
  (`HOLD_SLACK_MARGIN`), which is B0's extra 5 ps with 5 ps to spare
  for the wires that B0's own cells change.
- Slew is repaired on every data net, not only on those into macros,
  with a margin of 40% (`DATA_SLEW_MARGIN`), so that 150 ps becomes
  90 ps at SS. A net that the B0 check finds over 100 ps would cost B0
  a buffer whatever drives it. Routing adds to a net's slew unevenly:
  on database 12 the extraction read 1.17 times the global route's slew
  at the median over the nets that crossed 100 ps, and a 34% margin
  (99 ps) left 2,408 nets over 100 ps. On the clean-checkout run's
  tree, 40% cut the nets over 90 ps on the global route from 3,309 to
  1,069 for 11 ps of setup (global route 13).

The routed ECO (`make route-eco`) applies the same margins on the
routed database's own extraction. On routed database 06 it met both on
its estimate, but routing the changed nets again undid them (hold -42.8
ps at FF after it), so it is not part of `make final` (Detailed route
07 in the run records). Detailed routing after the global route's
repair changes every wire too, so the margins shrink there, and the B0
gap report measures what is left.

Everything else in A0 is closed to A0's own figures. From the first
routed A0 run on, the flow writes the B0 gap report, which reads the A0
database with B0's constraints and gives:

- Hold endpoints that fail at FF in either mode with B0's 10 ps of
  hold uncertainty, grouped by macro, with the other endpoints counted
  apart. Each costs B0 one delay cell. Until commit 0b36558 the report
  also counted endpoints up to 10 ps above that, which on routed
  database 12 gave 7,166 endpoints where 101 fail and the B0 repair
  added 138 hold buffers.
- Data nets over 100 ps at SS, grouped the same way.
- The cells that B0 would add or resize for them, which must stay under
  about 2,000, leaving the rest of the 3,000 for what the gap report
  cannot see.

The ECO itself (`make eco`) runs in three scripted steps on the routed
A0 database:

- `eco/b0_eco.tcl` reads sign-off's extraction of A0, repairs every
  data net to 100 ps at SS, repairs setup on the worst path with 20 ps
  kept for the new route, and then repairs hold with B0's uncertainty,
  first without giving up setup and then, for the endpoints left, at
  the cost of setup. Only new and resized cells are legalized, and only
  their nets are routed globally.
- `eco/b0_route.tcl` routes every data net again in detail and keeps
  the clock wires.
- `eco/b0_swap.tcl` extracts the routed block and settles the cells
  whose only change is the threshold flavour. An LVT cell and its SLVT
  twin differ only in the implant layers, so a swap needs no new wire.
  While the ECO counts more than 2,650 added or resized cells, the
  cells that the repair only swapped to SLVT go back to A0's cell,
  those on the routed paths with the most slack first. The paths that still miss setup then take SLVT
  cells, worst path first, and so do the drivers of pins over 100 ps,
  while each swapped cell keeps 15 ps of hold slack and the ECO stays
  under 2,950 cells. The swaps are written into a fresh copy of the
  routed database, since the extraction re-encodes the wires of the
  block that it reads, and the GDS streamed from that encoding fails
  the deck.
