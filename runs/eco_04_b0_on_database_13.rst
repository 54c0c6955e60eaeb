ECO 04: the B0 ECO on routed database 13
========================================

B0 of the clean-checkout `make signoff` of commit 0b36558
(`drt_13_clean_checkout.rst`), built from routed database 13 and
sign-off's extraction of it (`make a0-extraction`) by the scripts of
ECO 03 (`eco/b0_eco.tcl`, `eco/b0_route.tcl`, `eco/b0_final.tcl`), with
B0's constraints (10 ps of hold uncertainty, 100 ps on data nets).

Repair
------

From `logs/asap7/prw/b0/eco.log`, each line on sign-off's extraction for
untouched nets and the placement estimate for new ones::

   frozen: 6764 tree cells, 18546 registers and macros, 5525 clock nets
   B0 a0: hold WNS -12.6 ps, setup WNS -128.6 ps, 7467 slew violators
   B0 slew: hold WNS -12.6 ps, setup WNS -154.3 ps, 46 slew violators
   B0 hold: hold WNS 2.0 ps, setup WNS -154.3 ps, 46 slew violators
   B0 final: hold WNS 2.0 ps, setup WNS -154.3 ps, 46 slew violators

The slew repair found 2,484 nets over 100 ps at SS, added 2,753 buffers
and resized 522 cells. Hold repair found 336 endpoints and added 324
hold buffers. The change against A0, from `logs/asap7/prw/b0/route.log`::

   B0 ECO: 3077 cells added, 522 resized, 345 moved, 0 removed, of 164005 A0 cells
     BUFx2_ASAP7_75t_L          1421
     BUFx3_ASAP7_75t_L           805
     HB4xp67_ASAP7_75t_L         322
     BUFx4f_ASAP7_75t_L          190
     HB1xp67_ASAP7_75t_L         144
     BUFx5_ASAP7_75t_L           117

That is 3,599 cells against the cap of 3,000 (ECO 03 took 10,160) and
345 moved against 1,640. The B0 gap report predicted 2,717 on this
database (8,739 by the report of commit 0b36558).

Route
-----

The route keeps the wires of the 5,525 clock nets and routes the
148,461 data nets again. It took 34 minutes on 14 threads (28.2 GB
peak) and left no marker::

   0th 50566   1st 5488   2nd 3262   3rd 122   4th 3   5th 0

Sign-off
--------

The whole `signoff run` of `signoff/prw_b0.toml` (`--record`, 8 jobs,
41 minutes, beside B0's own checks) ends::

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row prw_b0:lvs: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row prw_b0:drc: remove the row
   OPEN  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.050605 ns (at most 0.05), u_stage.g_skid[3].data_q[456]$_DFF_P_/CLK at 0.4784, mean 0.4278; 15 of 5709 port registers over
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row prw_b0:routing: remove the row
   OPEN  goals        9 of 10 items passed
           fail eco_cells: 3599 (at most 3000)
   SIGNOFF FAIL prw_b0 (not signed off): 21 passed; failed: routing, drc, lvs; open: rtl, slack, clocks, electrical, goals

B0 routes clean, and LVS and DRC (on its sampled windows) pass, so the
rows written for ECO 03's shorts and markers are removed; they are the
run's only failures. It passes equivalence with A0's final netlist, the
five frozen items, the bench and the gate-level bench, crossings,
coverage and mutants, the grid, the power (247.8 mW) and the drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (database 13)
     - B0 repair (estimate)
     - B0 (sign-off)
   * - setup WNS at SS, func
     - -127.9 ps
     - -154.3 ps
     - -194.7 ps, 2,266 endpoints, TNS -122.4 ns
   * - setup WNS at TT, func
     - +11.7 ps
     -
     - -32.8 ps, 18 endpoints
   * - hold WNS (B0 with 10 ps uncertainty)
     - -7.6 ps at FF (5 ps)
     - +2.0 ps
     - -3.7 ps at SS (1 endpoint), -1.7 ps at FF (8 endpoints)
   * - data pins over the limit at SS
     - 157 over 150 ps
     - 46 nets over 100 ps
     - 1,152 over 100 ps, worst 353.6 ps (the `test_mode` net)
   * - port-register skew at SS
     - 49.5 ps
     -
     - 50.6 ps, 15 of 5,709 registers over
   * - routing markers, LVS, DRC
     - none, clean, passed
     -
     - none, clean, passed
   * - cells added or resized
     -
     -
     - 3,599 (limit 3,000); 345 moved (limit 1,640)

The project's own checks on B0's extraction: SLVT 6.02% of cells and
hold cells 2.71% of the cell area pass, the scan shift simulation passes
16 of 16 chains, clock slew passes (63.9 ps at SS), and the clock tree
(flop skew 86.3 ps at SS and 55.7 ps at FF, 20 of 24 macros outside
their window) fails as on A0. `make handoff-b0` then built B0's views
from that extraction in 561 s, and each was read back (LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC of both modes, GDS).

Diagnosis
---------

- The cap is missed by 599 cells, against 7,160 in ECO 03. The slew
  repair is most of it (2,753 buffers and 522 resized cells for 2,484
  nets over 100 ps), the nets that A0's repair left between 99 and
  150 ps. A0's repair now holds them to 90 ps (global route 13).
- The hold repair needs 324 cells, and the route after it leaves 9
  endpoints within 3.7 ps, since the clock wires stay.
- Setup follows the data wires, which the route lays again among 3,077
  new cells: -194.7 ps against A0's -127.9 ps.
- The `test_mode` net stays at 354 ps because B0's slew repair skipped
  it as A0's did. `eco/b0_eco.tcl` now frees `test_mode` for that
  repair; no ECO has run with it.
