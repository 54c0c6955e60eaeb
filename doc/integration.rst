PRW integration
===============

The network processor holds eight PRW tiles, one beside each
packet-engine cluster. A tile is a hard block of 358.3 x 224.1 um with
each interface on the edge that faces its neighbour. The cluster's
command and commit ports are on the west edge, the packet buffer's on
the north, the output consumer's on the east, and the register ring,
clocks, resets and test on the south. The behaviour at the ports is
specified in PRW interface, and the floorplan and budgets in PRW plan.

Clocks
------

- `core_clk` runs at 1.0 GHz and `ring_clk` at 250 MHz. The two have no
  phase or frequency relation, and the tile needs none.
- Both clocks must run whenever either reset is asserted, because each
  reset is sampled in its own clock.
- `ring_clk` may stop while neither reset is asserted. An access in
  progress completes when it runs again.
- In scan shift both clock ports carry the 100 MHz shift clock.
- The tile's Liberty models give the clock insertion delay to its
  registers. The NP balances `core_clk` so that the tile's mean register
  clock arrival matches that of the cluster and the output consumer,
  since the port budgets count from it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Shared with
   * - `core_rst_n`
     - 8 cycles of `core_clk`
     - the packet buffer
   * - `ring_rst_n`
     - 4 cycles of `ring_clk`
     -

- The two resets may be asserted and released in any order, alone or
  together. What each does alone is given in PRW interface (Resets).
- Every low pulse on a reset input must last at least its minimum. A
  shorter pulse can reset part of the tile.
- The tile's own release comes two or three `core_clk` edges after
  `core_rst_n` rises. The packet buffer must leave reset within 8
  cycles of that release.

A start-up runs as follows:

1. Both clocks run, and both resets are held low for at least their
   minimum lengths.
2. The resets are released. `cmd_ready` is high within five cycles
   after `core_rst_n` rises.
3. The tile sends its four return credits in cycles 16 to 19 after its
   release. The packet buffer sends its request credits no earlier than
   16 cycles after its own release.
4. `commit_ready` rises two cycles after the first request credit.

Packet buffer
-------------

The packet buffer is across the die from the tile and must meet these
rules:

- It answers every request with exactly four beats, `pb_rsp_beat` 0 to
  3, whatever the packet's length. The beats of one request may come in
  any order and between beats of other requests.
- It sends a beat only while it holds a return credit, and counts one
  credit for each cycle of `pb_rsp_credit`.
- It grants request credits with `pb_req_credit`, one a cycle, and never
  more than 32 beyond the requests it has received.
- It sends no credit before 16 cycles after its own release from
  reset (see Resets for the order of the two releases).
- To hold one commit every five cycles, it sends a waiting beat within
  three cycles of the return credit that allows it, and beat `w` of a
  request in cycle `q` by cycle `q + 5 + w`. The tile has four return
  credits, and a credit comes back in the cycle after its beat is
  written at the earliest.

The latency figure assumes the fastest answer, with beat `w` at the tile
in cycle `q + 2 + w` for a request in cycle `q`.

Command cluster
---------------

The cluster posts commands and commits on two valid/ready interfaces in
`core_clk`. A commit includes every command to its context whose
handshake came before it or in the same cycle, so the cluster needs no
wait between its last command and the commit. `cmd_ready` can fall at
any time (a full command buffer or a reset), and `commit_ready` also
falls while the tile has no staging slot or request credit free.

Output consumer
---------------

The consumer takes 64-byte words in commit order. Every word carries
the commit's handle, and the last word of a head has `out_end` set and
may hold 0 bytes. The consumer appends the packet's tail by that handle.
It may hold `out_ready` low at any time, and `out_valid` and the word
then stay unchanged. A long stall fills the tile's output FIFO and then
stops commits through `commit_ready`. The throughput target assumes
`out_ready` high.

Register ring and strap
-----------------------

- `ring_id` is tied to a constant, different for every node on its ring.
  It must not change while `ring_rst_n` is high.
- The ring master sends one transaction at a time. It sends the next
  request only after the response to the previous one has come back, so
  a node never sees a flit while it is sending a response.
- A ring reset of a tile loses the transaction in progress without a
  response. The master needs a time-out longer than a trip round the
  ring plus a register access, and sends the request again when it
  expires.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - `test_mode`
     - `scan_en`
     - Clocks
   * - functional
     - 0
     - 0
     - `core_clk` and `ring_clk` at speed
   * - scan shift
     - 1
     - 1
     - both ports at 100 MHz
   * - capture
     - 1
     - 0
     - both ports at 100 MHz

- `scan_in[n]` enters chain `n`, and `scan_out[n]` leaves it. Chains 0
  to 14 shift on `core_clk` and chain 15 on `ring_clk`. The chain
  lengths are in the tile's scan report.
- The tile has no lockup latch at its chain ends. An NP chain that joins
  chains of different clocks adds its own.
- With `test_mode` at 1 the resets bypass the tile's synchronizers and
  act directly. They are held high during shift.
- `test_mode` and `scan_en` are static in functional mode.

Port budgets
------------

Each budget is the neighbour's share of the cycle, the same in both
directions, counted from the mean clock arrival at the registers on
each side. For an input it covers the neighbour's clock-to-output, its
logic and the wire to the tile's pin. For an output it covers the wire
from the pin, the neighbour's logic and its setup.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Neighbour's share
   * - command and commit
     - west
     - 400 ps
   * - packet buffer
     - north
     - 550 ps
   * - rewritten head
     - east
     - 450 ps
   * - register ring and `ring_id`
     - south
     - 2.0 ns of `ring_clk`
   * - every port in scan shift
     -
     - 4.0 ns

Data inputs must be driven no weaker than `BUFx2_ASAP7_75t_R` and the
clock inputs no weaker than `BUFx4_ASAP7_75t_R`. Each output drives at
most 5 fF, so the NP buffers every longer route. The packet-buffer route
crosses the die and must be pipelined in the NP wherever it cannot meet
550 ps.

Power
-----

The tile takes VDD and VSS from the NP's bumps directly above it. Its
meshes end on M9 straps 2.0 um wide, 6.0 um apart per net, with VDD and
VSS interleaved, and every bump lands on the straps of its own net. The
bump map is given in the tile's die coordinates, from the lower left
corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pad
     - 16 x 16 um
   * - Rows
     - 8, 25 um apart, the first at y = 24.55 um
   * - Bumps in a row
     - 7, 50 um apart
   * - Even rows (0, 2, 4, 6)
     - VDD, the first at x = 16.65 um
   * - Odd rows (1, 3, 5, 7)
     - VSS, the first at x = 41.65 um
   * - Bumps
     - 28 VDD and 28 VSS

- Each net's bumps are 50 um apart along both axes, the pitch of the
  NP's supply bumps over the tile.
- The two nets alternate row by row and each row is shifted by half a
  pitch, so every bump sits in the middle of four bumps of the other
  net. Bumps of opposite nets are 35.4 um apart centre to centre, and
  their pads are 9 um apart in x and in y.
- Every pad is at least 8.6 um inside the die, so no bump is shared with
  a neighbouring tile and the map holds for each of the eight tiles.
- At the 233.8 mW measured at TT on the sign-off workload, each bump
  carries about 12 mA.

The static drop is held to 3% per rail (21 mV) at TT from the bumps, and
the NP's own drop up to them comes on top. Sign-off models each bump as
feed points of 1.6 um on the M9 straps of its net that lie wholly under
the pad, three along each strap and 6 um apart. The points are generated
from the map on the floorplan database (`make power-sources`).

Hand-off views
--------------

Both revisions are delivered as the cell `prw` with the same outline,
pins, macro placement, clock tree and flip-flops, so B0 replaces A0
without a change to the NP netlist or floorplan. B0 differs from A0
only by the buffers, delay cells and resized cells that its ECO adds
for 10 ps of hold uncertainty and a 100 ps transition limit on data
nets, and by the wires of every data net, which the ECO routes again.
The clock nets keep A0's wires.

`make handoff` writes the views of A0 and B0 into `build/handoff/A0`
and `build/handoff/B0`, and then reads each one back with the tool that
uses it. It fails on the first view that can't be read.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - layout
     - `prw.gds`
     - KLayout, top cell `prw`
   * - abstract
     - `prw.lef`: outline, pins, obstructions on M1 to M7, and the M9 power straps
     - OpenROAD `read_lef`
   * - timing models
     - `prw_SS.lib`, `prw_TT.lib`, `prw_FF.lib`
     - OpenSTA `read_liberty`
   * - netlist
     - `prw.v`, the final layout's
     - OpenSTA `read_verilog` and `link_design`
   * - parasitics
     - `prw_SS.spef`, `prw_TT.spef`, `prw_FF.spef`
     - OpenSTA `read_spef`
   * - constraints
     - `prw_func.sdc`, `prw_shift.sdc`
     - OpenSTA `read_sdc`

Port timing of the views
------------------------

The timing models count every figure from the edge at the clock port,
so they include the tile's clock insertion delay. From the A0 models of
routed database 08 (`make handoff-a0`, summarized by
`eco/view_ports.py` into `port_timing.txt`), with the largest setup at
SS, the largest hold at FF and the range of clock to output:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock to output, SS max (ps)
     - Clock to output, FF min (ps)
   * - command
     - 68.5
     - 251.9
     - 1024.5
     - 463.1
   * - commit
     - 58.9
     - 241.1
     - 1064.1
     - 547.7
   * - packet buffer
     - 2.7
     - 260.1
     - 1036.3
     - 371.8
   * - rewritten head
     - 71.2
     - 194.3
     - 1047.7
     - 350.3
   * - register ring (`ring_clk`)
     - 262.5
     - 26.1
     - 478.5
     - 105.8

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - `core_clk`
     - 318.7 to 556.6
     - 198.2 to 367.6
   * - `ring_clk`
     - 69.5 to 88.2
     - 44.3 to 56.7

- The port budgets count from the mean register clock arrival (456 ps
  at SS on database 08), so the NP's tree should deliver `core_clk` to
  the tile's port that much earlier than to the neighbours' registers.
- The large hold figures at the inputs are that insertion delay. Once
  the NP's tree has absorbed it, an input must still stay stable for
  the hold figure less the insertion.
- Database 08 misses setup at SS by 152.6 ps inside the tile, and the
  latest clocks to output (`commit_ready` at 1064.1 ps and the rewritten
  head at 1047.7 ps, about 608 and 592 ps after the mean register clock
  arrival) exceed the 570 and 520 ps that PRW plan (Timing budgets)
  gives those ports inside the tile. The figures are those of the
  delivered A0 layout, not of a closed one, and every arc through a
  macro rests on its typical-only view.

B0's models (`make handoff-b0`, on ECO 03) give the same clock
insertion within 5 ps. Its ports are slower at SS, since B0 adds buffers
and routes its data nets again: the latest clock to output of the
rewritten head is 1060.3 ps, the largest setup at the packet-buffer
inputs 115.9 ps and at `out_ready` 151.8 ps. Its largest hold at FF is
lower than A0's at every interface but the register ring, where it is
the same (packet buffer 232.7 ps, command 231.0 ps).

Reading the views
-----------------

- Each timing model is written in an OpenROAD session of its own, with
  one corner loaded and from an SDC without a driving cell on the clock
  ports. With several corners loaded the fast model takes the slow
  corner's clock-to-output, and the port driver would count into every
  arc.
- The models give the port timing and the clock insertion delay of the
  tile. The port budgets of PRW plan (Timing budgets) count from the
  mean register clock arrival, so the NP balances `core_clk` to that.
- The SPEF is sign-off's own extraction. The kit has one set of
  extraction rules, so the three corners carry the same parasitics.
- The SDC of each mode is the signed-off constraint set as written on
  the routed tree. Its port delays refer to register clock pins inside
  the block, so it serves flat timing with the netlist and SPEF, not
  the timing models.
- The SRAM macros are references without layout in the GDS, since the
  kit ships none, and are merged at the NP level. They have only a
  typical timing view, so every model figure that passes through a
  macro is an estimate.

The Makefile builds every view of both revisions from a clean checkout,
A0 from the frozen flow and B0 by the ECO script on A0's routed
database (`make signoff`, then `make handoff`).
