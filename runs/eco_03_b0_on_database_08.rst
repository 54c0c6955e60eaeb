ECO 03: the B0 ECO on routed database 08
========================================

B0 of release 1.0, built inside the clean-checkout `make signoff`
(`drt_08_clean_checkout.rst`) from routed database 08 and a run of
sign-off's parasitics check on it (`make a0-extraction`), by the same
scripts as ECO 02 (`eco/b0_eco.tcl`, `eco/b0_route.tcl`,
`eco/b0_final.tcl`), with B0's constraints (10 ps of hold uncertainty,
100 ps on data nets).

Repair
------

From `logs/asap7/prw/b0/eco.log`, each line on sign-off's extraction for
untouched nets and the placement estimate for new ones::

   frozen: 6709 tree cells, 18442 registers and macros, 5490 clock nets
   B0 a0: hold WNS -32.9 ps, setup WNS -152.6 ps, 26770 slew violators
   B0 slew: hold WNS -32.9 ps, setup WNS -161.8 ps, 75 slew violators
   B0 hold: hold WNS 2.0 ps, setup WNS -306.4 ps, 75 slew violators
   B0 final: hold WNS 2.0 ps, setup WNS -306.4 ps, 75 slew violators

The slew repair found 5,837 nets over 100 ps at SS, added 7,372
buffers and resized 1,597 cells. Hold repair found 1,290 endpoints and
added 1,066 hold buffers, reaching +2.0 ps on the estimate. The change
against A0, from `logs/asap7/prw/b0/route.log`::

   B0 ECO: 8563 cells added, 1597 resized, 811 moved, 0 removed, of 160058 A0 cells
     BUFx2_ASAP7_75t_L          3557
     BUFx3_ASAP7_75t_L          1993
     HB4xp67_ASAP7_75t_L        1179
     BUFx4f_ASAP7_75t_L          613
     BUFx5_ASAP7_75t_L           478
     HB1xp67_ASAP7_75t_L         455

That is 10,160 cells against the cap of 3,000 and 811 moved against
1,600 (1% of A0's cells). The B0 gap report had predicted 12,692 on
this database.

Route
-----

The route keeps the wires of the 5,490 clock nets and routes the
139,361 data nets again on their global routes. It took 55 minutes on
14 threads (28.3 GB peak) and left four markers, all at the power strap
pair beside payload macro 2 where A0 keeps its own::

   0th 57661   1st 5782   2nd 3586   3rd 357   4th 80   5th 51   8th 18
   12th 10     14th 4     15th 4     16th 4

ECO 02 on database 06 left 22, sixteen of them in front of staging
bank 0 half 1; that spot is clean here.

Sign-off
--------

The whole `signoff run` of `signoff/prw_b0.toml` (`--record`, 8 jobs,
57 minutes, beside B0's own checks and its views) ends::

   SIGNOFF OPEN prw_b0 (not signed off): 21 passed; open: rtl, routing, drc, lvs, slack,
     clocks, electrical, goals

It passes equivalence with A0's final netlist, the five frozen items
(clock tree, logic, pins, pin order and outline), the bench and the
gate-level bench, crossings, placement, macros, the grid, the power
(247.7 mW) and the drop (2.89%). `rtl` fails on the check's own fault,
as on A0.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (database 08)
     - B0 repair (estimate)
     - B0 (sign-off)
   * - setup WNS at SS, func
     - -152.6 ps
     - -306.4 ps
     - -307.1 ps, 4,359 endpoints, TNS -297.4 ns
   * - setup WNS at TT, func
     - met
     -
     - -44.3 ps, 1 endpoint (`pb_rsp_valid` into a staging write-data register)
   * - hold WNS at FF, func (B0 with 10 ps uncertainty)
     - -26.6 ps (5 ps)
     - +2.0 ps
     - -3.0 ps, 19 endpoints
   * - hold WNS, shift
     -
     -
     - -14.4 ps at FF, 21 endpoints (`ring_rst_n` into its synchronizer)
   * - data pins over the limit at SS
     - 1,878 over 150 ps
     - 75 over 100 ps
     - 3,747 over 100 ps, worst 513.5 ps
   * - routing markers, shorts
     - 7, 3
     -
     - 4, 2 (LVS)
   * - DRC markers
     - 8
     -
     - 8
   * - port-register skew at SS
     - 71.6 ps
     -
     - 76.4 ps
   * - cells added or resized
     -
     -
     - 10,160 (limit 3,000)

The worst setup path runs from lane 0's lane-end register into an
output FIFO write-data register (`g_lane[0].u_rotator.lane_end[6]` to
`u_out_fifo.g_quarter[0].u_fifo_ram.write_data[39]`), and the worst
slew is at the inputs of the output FIFO's write-data registers of
quarter 2 (513.5 ps at `write_data[56]`).

The project's own checks on B0's extraction (a run of the parasitics
check alone, `make b0-extraction`): SLVT 5.29% of cells and hold cells
3.08% of the cell area pass, the scan shift simulation passes 16 of 16
chains, and clock slew (123.0 ps at SS, 17 pins) and the clock tree
(flop skew 130.7 ps at SS and 93.8 ps at FF, 22 of 24 macros outside
their window) fail as on A0. `make handoff-b0` built every view from
that extraction and read each one back.

Diagnosis
---------

- B0 cannot meet its cap on this database either: A0 closes neither
  the hold margin nor the slew margin that B0 needs (12,692 cells
  predicted, 10,160 taken).
- Hold nearly holds after the route, since the clock wires stayed; setup
  and slew follow the data wires, which the route lays again among
  8,563 new cells.
- The route ended with four markers, all at A0's spot under the power
  strap pair, against 22 at two spots in ECO 02.
