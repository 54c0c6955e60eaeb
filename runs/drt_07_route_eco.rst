Detailed route 07: the routed ECO on database 06
================================================

Routed database 06 (`drt_06_closure.rst`) had no repair after the clock
tree, because its global route kept overflow. This run tried the routed
ECO (`make route-eco`) on it: repair on the database's own extraction,
then routing of the changed nets. It ended worse than it began, so the
ECO stays out of `make final` and database 06 remains A0's latest.

Repair
------

The session read `5_2_route_drt.odb` of database 06 and extracted it with
the kit's rules. Its figures equal sign-off's on the same database::

   worst slack max -154.37
   worst slack min -26.32

Four repairs then ran in order, each on the extraction for untouched nets
and on the placement estimate for the nets that it made:

- Clock wires. Nine clock nets whose loads saw more than 75 ps at SS
  got a `BUFx12f` halfway along, driving only the late loads (the trunk
  net of `clkbuf_leaf_621` to `629`, six other tree nets and three
  macro clock chains).
- Slew, to 99 ps at SS (`DATA_SLEW_MARGIN` of 34%): 6,101 violations,
  6,581 buffers in 4,669 nets and 1,917 resized cells.
- Setup: from -96.6 ps after the slew repair to -40.2 ps (estimate),
  1,119 endpoints and TNS -14.6 ns, with 90 buffers and 1,216 resized
  cells (1,006 of them Vt swaps), ending on RSZ-0062.
- Hold at both corners with a 10 ps margin: 1,605 endpoints from
  -32.3 ps to +10.0 ps with 1,416 hold buffers.

That made 12,412 cells added or resized, and legalization with every
other cell locked moved 1,216. The wires of the 22,917 nets on those cells
were removed and global route took them around the wires that stayed,
with 513 overflowing tracks left (M2 206, M4 102, M6 197).

Detailed route
--------------

With every other wire kept, the router's first pass routes only nets
that have no wires and may not move those that do. It counted 2.1
million violations at 20% of that pass and 2.4 million at 40%, nearly
all on M2 and M3 at the pins of the new cells, and was stopped after 13
minutes::

   Completing 10% with 0 violations.
   Completing 20% with 2098535 violations.
   Completing 40% with 2438250 violations.

The step was then run with the wires of every signal net removed and
the global routes kept, as in a first detailed route. It took 65
minutes on 14 threads (28.9 GB peak) and left 69 markers::

   0th 39889   1st 9542   ...   5th 419   8th 351   12th 164   14th 128   15th 114   16th 69

They lie at two spots: the strip of payload macro 2's wrapper registers
at x = 60 to 70 um, y = 80 to 90 um, where database 06 kept its eleven,
and in front of staging bank 0 half 1 at x = 210 to 230 um, y = 130 to
150 um, among the new buffers (36 end-of-line keep-outs, 14 shorts, 9
end-of-line spacings, 8 metal spacings and 2 cut spacings).

Result
------

Timing was read on the run's own extraction with sign-off's constraints
(`scripts/load_corner.tcl`, one corner a session). The fill, final report
and GDS ran; sign-off did not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 06
     - After the ECO's repair (estimate)
     - Database 07
   * - setup WNS at SS, func
     - -154.4 ps
     - -40.2 ps
     - -197.9 ps
   * - setup TNS at SS
     - -49.6 ns
     - -14.6 ns
     - -71.6 ns
   * - hold WNS at FF, func
     - -26.3 ps
     - +10.0 ps
     - -42.8 ps
   * - routing markers
     - 11
     -
     - 69

The worst setup path is the one that led database 06: the sorter's
`a_holds_before` into `cut_next` through a chain of five placement
buffers, each driving 16 to 33 loads. Rerouted, its wires are longer,
and one net of the second path reaches 345 ps of slew at SS where the
repair had held it to 99 ps::

   place58515/Y (BUFx5_ASAP7_75t_L)   26 loads   63.3 ps
   place58512/Y (BUFx5_ASAP7_75t_L)   33 loads   59.7 ps
   u_sorter.cut_next[249]$_DFF_P_/D               -197.9 ps slack
   place67263/A (BUFx3_ASAP7_75t_L)   slew 344.8 ps, wire 113.4 ps

The clock-wire splits took the pins over 80 ps at SS from 22 to 4
(`make check-clock-slew` on the run's extraction). Three of the four
are the inputs of the new buffers themselves, where the driver is a
weak cell of a macro clock chain (worst 159.0 ps), so a split there
needs a stronger driver as well.

The worst hold path runs from a staging skid register (clock at 253.5
ps at FF) into a staging write-data register's scan input (368.7 ps),
the same 115 ps of skew between the wrapper strip and the logic that
leads the clock-tree misses.

Diagnosis
---------

- Repair on the extraction works, but its gain lives in the wires of
  the nets it did not touch. Routing every net again, around 8,000 more
  cells in rows that were already the most congested, lengthened wires
  across the die, and undid the slew, setup and hold that the repair had
  bought on the old ones.
- Keeping the untouched wires is the right form, but the router's first
  passes then cannot move a wire out of a new pin's way, and with 12,412
  changed cells the conflicts ran into millions before any pass that may
  rip up untouched wires.
- The sorter path needs a structural fix (the select copies that
  synthesis merges, and a buffer tree instead of a chain) rather than
  more repair.

What follows
------------

The routed ECO is left out of `make final`, and database 06 remains
A0's. The B0 ECO, whose clock tree is frozen, keeps the clock wires and
routes its data nets again. A routed ECO of this size needs the changed
cells spread before routing, or the untouched wires near each new cell
cleared, so that the router's first pass can reach every pin; neither
was tried here.
