Placement 11: staging control on registered read enables
========================================================

Placement 08a missed by 112 ps, on paths from the planner's issue
decision through the staging read enable into the staging control. For
this run (commit b059bfe) the staging control registers its next skid
state and credit count for each value of the two read enables, and the
staged bits without the last cycle's write, and selects with the
registered read enables one cycle later. The bench gives the same
figures (206.5 Mpps, 16 cycles), since the cycle behaviour is unchanged.
The edit-list stacks also moved north, beside the body of payload macro
5, off the mouth of the gap where global route 01 overflowed.

Global placement diverged again after its second timing pass, and the
placer went back to its snapshot at 21% overflow::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0932767, HPWL increase: 26.0817%.
   [WARNING GPL-0999] Revert to iter: 1426 overflow: 0.211 HPWL: 1589608661

Repair started at -220 ps and stopped at -139 ps. The staging control
no longer appears among the endpoints. What is left starts at the
planner's head pointer and ends at the planner's own read bookkeeping
and at the staging wrappers' enable and address registers::

   u_planner.bank_valid_q[0]/D          -139.3
   u_planner.entry_next_read_q[2]/D     -110.1
   u_planner.bank_entry_q[1]/D          -104.5
   u_stage...u_staging.write_enable/D    -92.8
   u_stage...u_staging.address[5]/D      -88.9
   u_stage.rd_en_q[0]/D                  -80.9

On the worst path the head pointer reaches its loads through four
buffers, at 263 ps, since it selects from every entry table (25
candidates of 26 bits each, and the per-entry fields). The read enable
is settled at 879 ps, and its bookkeeping takes 200 ps more.

Two RTL changes follow (commit 3fe01d4). The head pointer is kept in a
copy for each plan-table candidate and six copies for the other load
groups, with an assertion that every copy equals it. The 64x256
wrappers register the read and write requests as they arrive and form
the macro enable, write enable and address after the registers, so that
the read register can stand between the planner and the macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 08a
     - Placement 11
   * - placed cells (taps aside)
     - 133,453
     - 132,457
   * - cell area
     - 17,699 um2
     - 17,563 um2
   * - WNS / TNS at SS
     - -112 ps / -34.4 ns
     - -140 ps / -7.3 ns
   * - worst hold at SS, ideal clocks
     - +14.8 ps
     - +18.2 ps

Not run on this placement: the floorplan check and scan simulation. Its
clock tree run is recorded in `cts_02_gate_clones.rst`.
