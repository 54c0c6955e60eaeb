PRW interface
=============

The packet edit-list rewriter (PRW) takes edit commands against the first
256 bytes of a packet, reads the packet's original head from the packet
buffer at commit, and sends the rewritten head out as 64-byte words. The
tail of the packet is never read. This note gives everything that can be
seen at the ports and registers, and is the basis of the testbench.

Every transfer on a valid/ready interface happens in a cycle of `core_clk`
in which both signals are high at the rising edge. An initiator may lower
valid before its transfer. Bytes are numbered
from 0, and byte `i` of a bus is bits `8*i+7` to `8*i`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - `cmd_valid`, `cmd_ready`
     - in, out
     - 1, 1
     - core
     - command handshake
   * - `cmd_header`
     - in
     - 32
     - core
     - context [5:0], opcode [7:6], offset [16:8], length [25:17], bits [31:26] ignored
   * - `cmd_data`
     - in
     - 256
     - core
     - payload bytes 0 to 31
   * - `commit_valid`, `commit_ready`
     - in, out
     - 1, 1
     - core
     - commit handshake
   * - `commit_context`
     - in
     - 6
     - core
     - context to rebuild
   * - `commit_handle`
     - in
     - 20
     - core
     - packet handle, sent to the packet buffer and back out with the head
   * - `commit_length`
     - in
     - 9
     - core
     - packet length in bytes, 0 to 511
   * - `pb_req_valid`
     - out
     - 1
     - core
     - head read request, one cycle per request
   * - `pb_req_handle`, `pb_req_tag`
     - out
     - 20, 5
     - core
     - handle to read, staging slot for the return
   * - `pb_req_credit`
     - in
     - 1
     - core
     - one request credit for each cycle it is high
   * - `pb_rsp_valid`
     - in
     - 1
     - core
     - return beat
   * - `pb_rsp_tag`, `pb_rsp_beat`
     - in
     - 5, 2
     - core
     - staging slot, head word 0 to 3
   * - `pb_rsp_data`
     - in
     - 512
     - core
     - head bytes `64*beat` to `64*beat+63`
   * - `pb_rsp_credit`
     - out
     - 1
     - core
     - one return-beat credit for each cycle it is high
   * - `out_valid`, `out_ready`
     - out, in
     - 1, 1
     - core
     - rewritten head word handshake
   * - `out_data`
     - out
     - 512
     - core
     - bytes 0 to `out_bytes-1` are valid, the rest are unspecified
   * - `out_bytes`
     - out
     - 7
     - core
     - valid bytes in the word, 0 to 64
   * - `out_end`
     - out
     - 1
     - core
     - last word of the head
   * - `out_handle`
     - out
     - 20
     - core
     - the commit's handle, on every word of its head
   * - `ring_in_valid`, `ring_in_data`
     - in
     - 1, 16
     - ring
     - register ring flit in
   * - `ring_out_valid`, `ring_out_data`
     - out
     - 1, 16
     - ring
     - register ring flit out
   * - `ring_id`
     - in
     - 4
     - static
     - node number on the ring, strapped
   * - `core_clk`, `core_rst_n`
     - in
     - 1, 1
     -
     - core clock, core reset (low active)
   * - `ring_clk`, `ring_rst_n`
     - in
     - 1, 1
     -
     - ring clock, ring reset (low active)
   * - `test_mode`, `scan_en`
     - in
     - 1, 1
     -
     - 0 in functional mode, 1 in scan shift
   * - `scan_in`, `scan_out`
     - in, out
     - 16, 16
     - shift
     - scan chains 0 to 15

Every output is driven from a register, except that `cmd_ready`,
`commit_ready`, `out_valid`, `pb_req_valid`, `pb_rsp_credit` and
`ring_out_valid` are also held low by their domain's internal reset.

Commands
--------

A command names a context (0 to 63) and one edit against the original
head of the packet that the context will commit. All offsets count bytes
of the original head.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Code
     - Length
     - Offset
     - Effect
   * - insert
     - 0
     - 1 to 32
     - 0 to 256
     - payload bytes 0 to `length-1` are placed before original byte `offset`
   * - delete
     - 1
     - 1 to 256
     - `offset + length` at most 256
     - original bytes `offset` to `offset+length-1` are removed
   * - overwrite
     - 2
     - 1 to 32
     - `offset + length` at most 256
     - original byte `offset+j` is replaced by payload byte `j`

Code 3 is not an opcode. The intake gives each accepted command of a
context the next free slot of that context, 0 to 7, so the slot number is
the posting order. The header goes to edit-list bank `slot` and the data
to payload bank `slot`, both at the context's address.

A command is dropped, takes no slot and changes nothing but the status
register and counters, when any of these holds:

.. list-table::
   :header-rows: 1

   * - Condition
     - Status bit
   * - opcode 3
     - `bad_opcode`
   * - length 0, over 32 for an insert or overwrite, or over 256 for a delete
     - `bad_length`
   * - insert offset over 256, or delete or overwrite ending past byte 256
     - `bad_range`
   * - the context already holds eight commands
     - `slot_overflow`

Every condition that holds sets its bit, and the command counts once in
`dropped`. The length and range checks are not made for opcode 3.

Commands are processed in the order of their handshakes. A command to a
context that is busy (see Commits) is accepted but waits in the intake
until the context is free, and every later command waits behind it.
`cmd_ready` falls only when the intake's four-entry buffer is full or
the core is in reset.

Commits
-------

A commit rebuilds the head of context `commit_context` from the commands
posted to it and clears the context's list, so the next command to that
context takes slot 0 of a new list. A commit includes exactly the
commands to its context whose handshakes happened before its own or in
the same cycle, and none after it.

The head length is `L = min(commit_length, 256)`. At commit each command
of the list is checked against `L`. An insert must have `offset <= L`,
and a delete or overwrite must end at or before `L`. A command that fails
is left out of the rebuild, sets status bit `past_head` and counts once
in `past_head_count`. The other commands are kept.

The rewritten head is defined on the original bytes `0` to `L-1`:

- Each original byte is decided by the latest delete or overwrite, in
  slot order, whose range covers it. A byte that none covers is kept.
  A deleted byte is left out, and an overwritten byte takes the payload
  byte of the deciding command.
- Before original byte `p` (or at the end for `p = L`), the inserts with
  offset `p` are placed in slot order.
- Inserts are never removed or changed by a delete or overwrite, since
  they occupy no original byte.

The output holds the rewritten bytes in order, from 0 to
`L - deleted + inserted` bytes (at most 512).

The context is busy from its commit until the PRW has read the commit's
payload words, which is at most a few cycles after the commit's last word
is planned. Commands and commits to a busy context wait (see Commands).
A commit to a context with no commands sends its original head
unchanged.

Commits are served in handshake order, and their heads leave in the same
order. `commit_ready` is low while a staging slot, a head request or the
commit queue is not free, and during reset.

Head read
---------

At each commit the PRW gives the packet a staging slot (0 to 31) and
requests its head with one cycle of `pb_req_valid`, carrying
`pb_req_handle = commit_handle` and `pb_req_tag` = the slot. The request
may leave before the commit's own checks, and is never withdrawn.

- The PRW sends a request only while it holds a request credit. Each
  cycle of `pb_req_credit` adds one credit, and each request uses one.
  The packet buffer must not grant more than 32 credits beyond the
  requests it has received.
- The packet buffer answers every request with exactly four beats,
  `pb_rsp_beat` 0 to 3, whatever the packet's length, each once and in
  any order, also interleaved with other requests' beats. Beat `w`
  carries head bytes `64*w` to `64*w+63`. Bytes past the packet's end
  are unspecified and never reach the output.
- The packet buffer sends a beat only while it holds a return credit.
  Each cycle of `pb_rsp_credit` adds one credit, and each beat uses one.
  The PRW grants four credits after reset, then one for each beat that
  it has written to staging.
- A staging slot is used again only after all four beats of its request
  have been written and the commit's rebuild has read its last head word.

Credits after reset. Both sides reset with `core_rst_n`, but each leaves
reset through its own synchronizer, so the two releases can differ by a
few cycles. Neither side may send a credit before 16 cycles after its
own release, and the two releases must lie within 8 cycles of each
other. Every credit is then seen by the other side. The PRW sends its
four return credits in cycles 16 to 19 after its release, the cycle after
the release edge being cycle 0.

Rewritten head
--------------

Each commit gives one or more words on the output, in commit order, with
no word of another commit between them. Every word but the last holds 64
bytes. The last word has `out_end` set and holds 1 to 64 bytes, or 0
bytes when the rewritten head is empty (for example after a delete of
the whole head). Every word carries the commit's handle. `out_valid`,
once high, stays high and the word stays unchanged until the transfer.

Timing
------

The throughput target is 200 Mpps, one commit every five cycles, on
commits of four 8-byte inserts or overwrites at random offsets of a
256-byte head whose plan has nine segments, with `out_ready` held high.
The plan's segments are defined in the specification. A throughput run
counts the commits that leave between two points in steady state.

The latency of a commit is the number of cycles from its commit handshake
(cycle 0) to the first cycle in which `out_valid` is high for its first
word. It must be at most 16 when no other commit is in the PRW,
`out_ready` is high, the packet buffer answers at its fastest (with the
request high in cycle `q`, beat `w` is valid in cycle `q+2+w`), the
first output word holds no original byte past byte 127, and the commit's
commands were accepted at least eight cycles before it. The PRW raises
the request in cycle 1 when it holds a request credit. A commit that
follows its last command more closely waits until that command is
written to its edit-list bank, which adds up to three cycles.

The throughput target assumes that the packet buffer sends a waiting
beat within three cycles of the return credit that allows it, and that
beat `w` of a request in cycle `q` arrives by cycle `q+5+w`.

Register ring
-------------

The ring carries 16-bit flits in `ring_clk`. A transaction is two flits
in consecutive cycles: a header, then a data flit.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:14
     - kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - 13:10
     - node number
   * - 9
     - error, in a response only: the address is not mapped
   * - 8
     - reserved, 0
   * - 7:0
     - register address

Every flit that is not a request to this node's `ring_id` leaves on
`ring_out` one cycle after it arrives, unchanged. A request to this node
leaves nothing on the ring. The node then makes the access on the core's
registers and sends a response of two flits: the request's header with
kind 2 or 3 and the error bit set or clear, and the data flit, which holds
the register's value for a read and the request's data for a write. The
master sends the next request only after the previous response has come
back, so a node never meets a flit while it is sending a response.

A read of an unmapped address returns 0, and a write to it changes
nothing. Both set the error bit.

Registers
---------

All registers are 16 bits wide and reset to 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - `id`
     - read
     - 0x5052
   * - 0x01
     - `scratch`
     - read, write
     - any value
   * - 0x02
     - `status`
     - read, write 1 to clear
     - sticky error bits: 0 `bad_opcode`, 1 `bad_length`, 2 `bad_range`, 3 `slot_overflow`, 4 `past_head`
   * - 0x03
     - `commits`
     - read, write clears
     - commits accepted
   * - 0x04
     - `commands`
     - read, write clears
     - commands accepted, dropped ones included
   * - 0x05
     - `dropped`
     - read, write clears
     - commands dropped at the intake
   * - 0x06
     - `past_head_count`
     - read, write clears
     - commands left out at commit
   * - 0x07
     - `words_out`
     - read, write clears
     - output words transferred
   * - 0x08
     - `heads_out`
     - read, write clears
     - output words transferred with `out_end`
   * - 0x09
     - `intake_peak`
     - read, write clears
     - largest number of commands held in the intake buffer; a write clears it, and from the next cycle it follows the largest number held

`commands` and `commits` count at the handshake, `dropped` and status
bits 0 to 3 when the intake processes the command, `past_head_count` and
bit 4 at the commit's sort, and `words_out` and `heads_out` at the
transfer.

Counters wrap at 65,536. When an event and a write that clears the
counter fall in one cycle, the counter reads 0 afterwards. When an error
and a write of 1 to its status bit fall in one cycle, the bit stays set.

Resets
------

Each clock domain has its own reset input. A reset input is sampled by a
two-flop synchronizer in its own clock, for assertion and for release, so
its effect starts and ends at a clock edge of that domain. The clock must
run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - `core_rst_n`
     - 8 cycles of `core_clk`
     - intake, commits in flight, staging, output FIFO, credits, registers
   * - `ring_rst_n`
     - 4 cycles of `ring_clk`
     - ring node and the ring side of the register crossing

The handshake outputs fall just after the second or third rising edge of
their clock after the reset input falls. A transfer at or before that
edge completes and is then lost to the reset, and no transfer completes
after it until the reset ends. During a core reset the command, commit
and output ports accept nothing, and `pb_req_valid` and `pb_rsp_credit`
are low. `cmd_ready` is high again within five cycles after
`core_rst_n` rises. `commit_ready` also needs a request credit, which the
packet buffer sends no earlier than 16 cycles after its own release.
Edit lists, commits in flight and
words not yet sent are lost. The packet buffer is reset with the PRW.

After `ring_rst_n` rises, the node takes flits from the fourth rising
edge of `ring_clk`.

A ring reset alone clears the ring node. A transaction in progress is
lost and gets no response, and the master must send it again. If the
core side had already taken the request, a write may take effect. A core
reset alone clears the core registers and the core side of the
crossing. A request that the ring node holds is then served after the
core reset ends, so a write may take effect twice and a read returns the
value after reset. When both resets are asserted together, both sides
are cleared.

Scan
----

In shift mode (`test_mode` = 1, `scan_en` = 1) chains 0 to 14 hold the
`core_clk` flip-flops and chain 15 the `ring_clk` flip-flops, from
`scan_in[n]` to `scan_out[n]`. Each chain shifts on its own clock, at
100 MHz. In functional mode `scan_en` and `test_mode` are 0 and
`scan_out` is unspecified.
