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
     - per lane, source select and byte rotation into the 128-byte frame at the destination
   * - Packer
     - `prw_packer`
     - four-word ring, byte merge of both lanes, complete words out
   * - Output FIFO
     - `prw_out_fifo`
     - word pairs in the four output macros, descriptor queue, output register
   * - Register ring
     - `prw_ring_node`, `prw_regs`
     - ring node in `ring_clk`, request and acknowledge crossing, core registers

Wrappers: `prw_sram_64x256`, `prw_sram_64x28` (input registers and macro),
`prw_clock_gate` (`ICGx1_ASAP7_75t_R`, test enable on `scan_en`),
`prw_sync` (two flip-flops) and `prw_reset_sync`.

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
     - first pair issued; its payload words and head words 0 and 1 were read ahead
   * - 6
     - both lanes select and rotate their source bytes
   * - 7
     - first pair merged into the packer ring
   * - 6 + p
     - the last of the first word's `p` pairs merged, and the word loaded into the output register
   * - 7 + p
     - `out_valid`

A first word of up to nine pairs (seventeen segments, the eight-edit
worst case) therefore leaves by cycle 16.

To save the read cycle, the lanes use data already held at the macro
outputs. A macro output keeps the last word read until the next read of
that macro. A read issued in cycle `r` is in the macro input registers at
the end of `r`, is sampled by the macro at the end of `r+1`, and is seen
from cycle `r+2`. A segment issued in cycle `t` uses the macro outputs in
cycle `t+1`. The planner therefore issues each read at least one cycle
ahead of the first segment that needs it, and never in a cycle before
the last segment that needs the old word. It reads the next commit's
payload words and first head words as soon as the current commit has no
later segment that needs those macros.

The planner issues two segments in a cycle only when:

- every head word and payload word that both need is held at the macro
  outputs in the next cycle, and
- the packer ring has room for both, counting the words that will have
  drained by the cycle in which the pair is merged. The output FIFO space
  for a commit's words is reserved before its first segment issues, so
  the ring always drains one complete word a cycle.

Otherwise one segment issues, and lane 1 idles.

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
macro's pin edge. Reads win over writes at a wrapper. A writer holds its
write until the wrapper reports it done.
