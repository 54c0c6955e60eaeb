ECO 02: the B0 ECO on routed database 06
========================================

B0 is built from A0's routed database 06 (`drt_06_closure.rst`) and
its sign-off extraction by `make eco` (`eco/b0_eco.tcl`,
`eco/b0_route.tcl`), with B0's constraints (10 ps of hold uncertainty,
100 ps on data nets). The routed A0 ECO had been tried on the same
database and left out of the flow (`drt_07_route_eco.rst`), so B0
starts from a block with no repair after its tree.

Repair
------

From `logs/asap7/prw/b0/eco.log`, each line on sign-off's extraction for
untouched nets and the placement estimate for new ones::

   frozen: 6802 tree cells, 18442 registers and macros, 5618 clock nets
   B0 a0: hold WNS -31.3 ps, setup WNS -154.4 ps, 26722 slew violators
   B0 slew: hold WNS -38.3 ps, setup WNS -185.6 ps, 79 slew violators
   B0 hold: hold WNS 2.0 ps, setup WNS -206.4 ps, 79 slew violators
   B0 final: hold WNS 2.0 ps, setup WNS -206.4 ps, 77 slew violators

The slew repair found 5,953 nets over 100 ps at SS and added 7,226
buffers and resized 1,787 cells. The first hold repair stopped at
-22.5 ps after 341 cells, because it leaves alone a path whose setup
already fails. Hold is the escape that B0 exists for, so the repair now
runs with `-allow_setup_violations`, and reached +2.0 ps over 1,327
endpoints. No frozen cell changed.

The change against A0, from `logs/asap7/prw/b0/route.log`::

   B0 ECO: 8848 cells added, 1787 resized, 982 moved, 0 removed, of 161191 A0 cells
     BUFx2_ASAP7_75t_L          3558
     BUFx3_ASAP7_75t_L          1990
     HB4xp67_ASAP7_75t_L        1609
     BUFx4f_ASAP7_75t_L          614
     HB1xp67_ASAP7_75t_L         423

That is 10,635 cells against the cap of 3,000, and 982 moved against
1,612 (1% of A0's cells). The B0 gap report had predicted 12,978 on this
database, because A0 closed neither margin that B0 needs.

Route
-----

The route keeps the wires of the 5,618 clock nets, so that the frozen
tree keeps its routing, and routes the 139,734 data nets again on their
global routes, since with every wire kept the routed A0 ECO on the same
database had counted millions of violations in its first pass. The
first attempt lost its route: after 57 minutes the fill step stopped on
DPL-0039, because its cell list was a list of lists, before any database
was written. The route is now saved as `5_2_route.odb` and fill is a
stage of its own (`eco/b0_final.tcl`).

The second attempt took 61 minutes on 14 threads (28.2 GB peak), beside
a CI run for its last third::

   0th 44828   1st 5595   2nd 3311   3rd 462   5th 241   10th 186   12th 103   13th 61   16th 21

The 22 markers left (8 shorts, 6 end-of-line keep-outs and 8 others)
lie at the two spots of the routed A0 ECO: 6 in the strip of payload
macro 2's wrapper registers (x = 60 to 70 um, y = 80 to 90 um) and 16 in
front of staging bank 0 half 1 (x = 210 to 230 um, y = 140 to 150 um).
No antenna violation was found.

Sign-off
--------

The whole `signoff run` of `signoff/prw_b0.toml` (`--record`, 8 jobs,
63 minutes) ends::

   SIGNOFF FAIL prw_b0 (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack,
     clocks, electrical, goals

It passes equivalence with A0's final netlist, the five frozen items
(clock tree, logic, pins, pin order and outline), the bench and the
gate-level bench, crossings, placement, macros, the grid, the power
(248.0 mW) and the drop (2.34% on VDD and 2.10% on VSS at the worst
cell of the voltage files). `rtl` fails on the check's own fault, as on
A0.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (database 06)
     - B0 repair (estimate)
     - B0 (sign-off)
   * - setup WNS at SS, func
     - -154.4 ps
     - -206.4 ps
     - -326.8 ps, 4,015 endpoints, TNS -214.9 ns
   * - hold WNS at FF, func (B0 with 10 ps uncertainty)
     - -26.3 ps (5 ps)
     - +2.0 ps
     - -8.9 ps, 31 endpoints
   * - hold WNS at FF, shift
     -
     -
     - -9.8 ps, 32 endpoints (`ring_rst_n` into its synchronizer)
   * - data pins over the limit at SS
     - 2,307 over 150 ps
     - 77 over 100 ps
     - 4,190 over 100 ps, worst 396.7 ps
   * - routing markers, shorts
     - 11, 3
     -
     - 23, 7
   * - cells added or resized
     -
     -
     - 10,635 (limit 3,000)

The project's own checks on B0's extraction: SLVT 5.18% of cells and
hold cells 3.79% of the cell area pass, the scan shift simulation passes
16 of 16 chains, and clock slew (148.0 ps at SS on the frozen trunk net)
and the clock tree (flop skew 142.1 ps at SS, 4 of 24 macros in their
window) fail as on A0. `make handoff-b0` built every view and read each
one back.

Diagnosis
---------

- B0 cannot meet its cap on this database: A0 closed neither the hold
  margin nor the slew margin that B0 needs, and the B0 gap report had
  predicted 12,978 cells.
- Hold nearly holds after the route, since the clock wires stayed, but
  setup and slew follow the data wires, and routing 139,734 of them
  again among 8,848 new cells lengthened them, as the routed A0 ECO did.
- The ECO needs an A0 built with both margins, and a route that keeps
  the untouched wires while reaching the new pins. Neither exists yet.
