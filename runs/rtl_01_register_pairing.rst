RTL check on routed database 05: the register mismatch
======================================================

The ``rtl`` check of the whole sign-off run on routed database 05 reads
the output FIFO as different from the RTL and leaves most of the core
unmatched::

   registers: 10442 of 18996 registers' next states differ from the RTL:
     u_out_fifo.g_quarter[0].u_fifo_ram.write_q, u_out_fifo.g_quarter[2].u_fifo_ram.read_q, ...
   macros: 124 of 4536 macro inputs differ from the RTL:
     u_stage.g_bank[1].g_half[1].u_staging.u_ram/addr_in[0] ...
   note: 348 registers of the RTL have no partner: u_out_fifo.head_read[4] ...
   note: 26 registers of the final netlist have no partner: _210482_, _210483_, _210484_, u_intake.head_q[0] ...

Ports, all 587 outputs, clocks and resets pass, ``equiv`` proves the
final netlist equal to the synthesized one, and gatesim passes every
bench run on both netlists.

What we ruled out
-----------------

- The RTL has not changed since commit 61583e4, and the synthesized
  netlist of database 05 was built from it (its source lines point at
  the current ``prw_out_fifo.sv``, with no clock gate on the spare and
  output registers).
- The layout adds nothing to the mismatch. The check run on the
  synthesized netlist of database 05 alone gives the same picture: 10436
  of 18999 registers differ, 124 macro inputs, 312 and 26 registers
  without a partner.
- The check and synthesis read the RTL alike. Every unit, synthesized on
  its own with the flow's front end and settings and checked as its own
  top, passes. So does the output FIFO behind the core reset
  synchronizer. Our own Yosys comparison of the check's reading of the
  whole RTL with a generic synthesis of it proved each of the 4,814
  compared signals of the output FIFO equal, given its matched inputs.
- The unnamed registers ``_210482_`` to ``_210486_`` are a copy of
  ``head_read[4:0]``. ``memory_dff`` takes the read address register of
  the three descriptor arrays into their read ports, and ``memory_map``
  builds it again without a name. The check pairs such a copy in a small
  case (``desc_queue``). With the arrays declared packed, so that no copy
  is made, the FIFO still fails in the larger design (below).

Cause
-----

The failure depends on what else sits in the design, not on the FIFO.
The same FIFO netlist passes alone and fails beside logic that has no
path to it, with its inputs at top-level ports. Each failing run shows
the same pattern. Equal request registers that synthesis merged (the
64x256 wrappers' ``read_q``, ``write_q`` and address registers with the
FIFO's ``pending``, the edit-list wrappers' ``write_enable`` and
``wr_done``, the copies marked ``keep`` in the rotators and the packer)
are paired only by the name that survived. The other copies stay "only
in the RTL", and what they feed reads as different. The same merges are
paired correctly in designs without the FIFO, which is a fault of the
check.

Cut-down tops were made from ``prw.sv`` by taking units out and turning
their nets into ports, then synthesized with the flow's settings:

=====================================================  ========  ====================================
Design checked                                         Verdict   Registers
=====================================================  ========  ====================================
Each unit alone, intake to output FIFO                 pass      sorter 23, planner 4 on random runs
FIFO behind the reset synchronizer                     pass      3142 of 3142, 1060 macro inputs
Same, beside a 2,048-flop chain or a merged pair       pass      all proved
Same, beside a gated register or keep copies           pass      all proved
Rotators, packer and banks, no FIFO                    pass      6432 of 6432
FIFO with rotators and banks, inputs at ports          fail      2108 of 7307 differ
Same, descriptor arrays packed                         fail      2113 of 7310 differ
Packer and FIFO                                        fail      1980 of 5387 differ
Whole block without the planner                        fail      7120 of 16465 differ
Synthesized netlist of database 05                     fail      10436 of 18999 differ
Routed database 05                                     fail      10442 of 18996 differ
=====================================================  ========  ====================================

A second run of the FIFO with the rotators and banks gave the same
figures, so the result is repeatable.

Listing the FIFO's merged registers under ``[[retimed]]`` moves the
failure to the next set of merges (the rotators' ``lane_data`` and the
edit-list ``we_in``), so no setting of the configuration covers it.

Fix
---

None in the design. The RTL is unchanged, and the open item becomes a
``tool:`` row. The case ``fifo_top`` in ``tests/cases/rtl_read`` stands
in for the FIFO (3142 of 3142 registers proved), with ``equiv`` and
gatesim for the whole block. The ``desc_queue`` case passes with its
address copy and fails, as it must, on a netlist synthesized with the
pop condition inverted (head_read and word_index differ).

The case ``fifo_top`` is synthesized by the flow and checked by
``make rtl-read``.

Not done
--------

The fault was not reduced to a case smaller than the FIFO with the
rotators and banks beside it. The whole Yosys comparison of our own did
not finish outside the FIFO, and the bench, coverage and mutants were not
run, since the RTL did not change. Synthesis also merges the copies that
``keep`` was meant to hold apart (the packer's ``drain_pick_q`` ends as
one pair of flops); this was seen, not acted on.

The copies were acted on later: the rotator and the packer now assign
them in ``always_ff`` blocks of their own, marked ``keep``, with one
array element per copy, since Yosys merged the bits of one element and
kept elements apart. Synthesis then keeps all 48 shift-select copies and
4 copy selects of each lane and the packer's 16 drain-pick flops, where
database 09's netlist kept 6, 1 and 2.
