Placement 12: head pointer copies and registered read requests
==============================================================

Placement 11 ended at -139 ps on paths from the planner's head pointer
through the staging read enable. This run (commit 3fe01d4) keeps the
head pointer in copies, one for each plan-table candidate and six for
the other load groups, and the 64x256 wrappers register the read and
write requests as they arrive.

Global placement diverged after its second timing pass, as in placement
11, and went back to its snapshot at 21% overflow::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.060345, HPWL increase: 51.8672%.
   [WARNING GPL-0999] Revert to iter: 1404 overflow: 0.212 HPWL: 1575029065

Repair started at -101 ps, against -220 ps in placement 11, and stopped
at -8 ps with one endpoint left::

   [INFO RSZ-0094] Found 494 endpoints with setup violations.
       0* | ... |  -100.566 | ... | pb_rsp_credit
    final | ... |    -8.125 | ... | pb_rsp_credit

After detailed placement four endpoints miss, none by more than 9 ps::

   pb_rsp_credit (output)                         -8.86
   u_sorter.a_holds_before[58]/D                  -1.78
   u_stage.stage_ready/D                          -0.67
   u_sorter.a_holds[74]/D                         -0.43

The output `pb_rsp_credit` leaves its register through the reset gate
of R8. It is timed here on ideal clocks against the 550 ps budget, and
its budget follows the built tree from the clock-tree stage on.

A placement without timing-driven global placement (placement 12b, same
commit) was stopped in setup repair at -1,193 ps with 26,524 endpoints
failing, so the timing passes stay although they end in the divergence.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 11
     - Placement 12
   * - placed cells (taps aside)
     - 132,457
     - 132,161
   * - cell area
     - 17,563 um2
     - 17,516 um2
   * - utilization
     - not measured
     - 55.8%
   * - SLVT share
     - not measured
     - 4.6%
   * - WNS / TNS at SS
     - -140 ps / -7.3 ns
     - -8.9 ps / -0.012 ns
   * - worst hold at SS, ideal clocks
     - +18.2 ps
     - +21.4 ps

`make check-floorplan` passes on this database (358.3 x 224.1 um, 55.8%,
16 chains of 1222 to 1223 core flops and 67 ring flops).
