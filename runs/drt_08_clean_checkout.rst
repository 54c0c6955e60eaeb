Detailed route 08: make signoff from a clean checkout
====================================================

Release 1.0 comes from this run: `make signoff NUM_CORES=8` on a fresh
checkout of commit de9e888, with an empty `build/`. It built A0
(routed database 08) by the flow of `make final`, ran sign-off on A0,
ran the B0 ECO on it (ECO 03) and sign-off on B0, and the project's
own checks on both databases, each on its own extraction. The flow is
that of database 06 (commit 48e090f); only comments, the routed ECO and
the sign-off targets changed since.

Steps and times
---------------

The steps of `make signoff`, from `build/signoff/steps`, on 15 cores
(placement on 8 threads, detailed routing on 14)::

   synthesis to detailed placement            21 min
   clock tree (4_1_cts)                       26 min
   global route (project step)                13 min
   detailed route (14 threads, 28.8 GB)       46.5 min
   fill, final report, GDS                    10 min
   a0-extraction    passed    489 s
   a0-signoff       passed   3725 s   (SIGNOFF OPEN)
   b0-repair        passed    521 s
   b0-route         passed   3340 s   (route, fill and GDS)
   b0-signoff       passed   3411 s   (SIGNOFF OPEN)
   b0-extraction    passed    793 s
   signoff: 14 passed, 5 failed in 10476 s

The whole command took 4 h 49 min. A0's sign-off run and the B0 repair
ran side by side, then the B0 route beside A0's own checks, then B0's
sign-off run beside B0's extraction and own checks. The five failed
steps are the clock-slew, clock-tree and B0-gap checks on A0 and the
clock-slew and clock-tree checks on B0. The two sign-off runs counted as
passed because `signoff run` exits 0 when every miss is listed; since
commit 7df1dc5 a sign-off step of `make signoff` passes only on SIGNOFF
PASS, so the same run would now count seven failed steps. The hand-off
views were built afterwards in the same checkout (`make handoff-a0`,
and `make handoff-b0` on the B0 extraction's SPEF), and every view was
read back.

Repeatability
-------------

The synthesized netlist equals database 06's apart from source paths,
and the floorplan database is the same file. Global placement followed
database 06's iteration for iteration until its second timing-driven
pass, whose repair inserted 19,013 buffers against 19,020 on the same
inputs and thread count::

   database 06:  final |     -1.4% |   23462 |    19020 |         0
   database 08:  final |     -1.5% |   23462 |    19013 |         0

From there the two runs differ. Pinning the thread count does not make
the flow repeat exactly; the cause inside the timing-driven pass was not
traced.

Placement to detailed route
---------------------------

Global placement finished at iteration 1,432 (database 06: 1,238). The
repair at placement ended at -7.8 ps with 87 endpoints (TNS -0.2 ns).
The tree's repair added 7,260 hold buffers (8,777 on database 06).
Global route left 869 overflowing tracks after five rounds (1,280 on
database 06), with setup at -168.0 ps and hold at -26.7 ps on its
parasitics. Detailed routing ran 16 passes::

   0th 48712   1st 9530   2nd 7531   3rd 621   4th 168   5th 113
   6th 120     7th 90     8th 72     9th 72    10th 24   11th 15
   12th 15     13th 7     14th 7     15th 7    16th 6

All six markers lie where database 06 kept its eleven, on M2 to M4
between x = 61.8 and 62.1 um and y = 81.5 and 84.5 um, under the M5
power strap pair beside payload macro 2's wrapper registers
(`fix_01_router_markers.rst`).

A0 sign-off
-----------

`signoff run signoff/prw.toml --record` (SIGNOFF OPEN, not signed off)
passes lock, size, placement, design, structure, grid, equiv,
crossings, bench, coverage, macros, parasitics, corners, power, ir,
gatesim, exceptions, constrained, sdc, mutants and goals. It leaves
rtl, routing, drc, lvs, slack, clocks and electrical open, each on its
row of `signoff/pending`.

The worst setup path at SS is again the sorter: a chain of placement
buffers carries `a_active[1]` to about 60 loads before the cut logic::

   u_sorter.a_active[1]$_DFF_P_/QN (SDFHx1)                  0.5401
   place69114/Y (BUFx3)      4 loads                          0.5876
   place65633/Y (BUFx5)     14 loads                          0.7008
   place58582/Y (BUFx10)    34 loads                          1.1277
   place58581/Y (BUFx3)     14 loads                          1.2502
   u_sorter.cut_run_order_ends[2]$_DFF_P_/D                   1.5539
   slack (VIOLATED)                                          -0.1526

The worst hold path at FF runs from one intake entry register into the
scan input of another entry's register, its neighbour on the chain::

   hold/func/FF: -0.026608 ns, u_intake.g_entry[2].data_q[186]$_DFF_P_/QN
     to u_intake.g_entry[0].data_q[186]$_DFF_P_/SI; 554 of 42233 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 06
     - Database 08
   * - setup WNS at SS, func
     - -154.4 ps, 1,992 endpoints
     - -152.6 ps, 3,191 endpoints
   * - setup TNS at SS
     - -49.6 ns
     - -114.5 ns
   * - hold WNS at FF
     - -26.3 ps, 668 endpoints
     - -26.6 ps, 554 endpoints
   * - hold WNS at SS
     - -4.3 ps
     - -27.9 ps, 20 endpoints
   * - data pins over 150 ps at SS
     - 2,307, worst 343.6 ps
     - 1,878, worst 340.1 ps
   * - register clock slew at TT
     - 38.4 ps
     - 32.7 ps
   * - clock-tree pins over 80 ps at SS
     - 22, worst 146.2 ps
     - 18, worst 114.5 ps
   * - port-register skew at SS
     - 90.6 ps
     - 71.6 ps, 102 of 5,710 registers
   * - flop skew at SS / FF
     - 143.4 / 100.1 ps
     - 124.5 / 92.7 ps
   * - macros in the 40 to 60 ps window at FF
     - 5 of 24
     - 1 of 24
   * - static drop, VDD / VSS
     - 2.28% / 2.01%
     - 2.90% / 2.56%
   * - power at TT
     - 245.9 mW
     - 245.7 mW
   * - B0 gap
     - 12,978 cells
     - 12,692 cells
   * - routing, DRC, LVS
     - 11 markers, 16 DRC markers, 3 shorts
     - 7 markers, 8 DRC markers, 3 shorts
   * - utilization, routed
     - 59.5%
     - 59.4%

The rtl check, run again, reads 10,449 of 18,996 registers and 124 of
4,536 macro inputs as different, as on database 06
(`rtl_01_register_pairing.rst`). The routing check counts seven
markers: the router's six and one corner spacing on M3 at x = 96.9 um,
y = 119.1 um. The drop rose from 14.5 to 20.3 mV in one tile (x = 89.6
to 134.4 um, y = 134.5 to 179.3 um) and passes. Its worst point is the
row end that was worst on database 06 too, at x = 99.5 um, y = 151.5
um, where the rails stop at a macro's edge (`make drop-map`)::

   VDD, mV  y 179.3  10.3  12.2  12.9   6.8   9.4  17.6  14.9  11.2
            y 134.5   9.7  13.6  20.3  11.4  12.4  12.2  11.2  10.3
            y  89.6   6.8  14.4  13.9  11.3  12.0  14.6  12.2   9.7
            y  44.8  10.0  11.8  12.4   9.2  10.7  13.2  12.7  11.1
            y   0.0   8.4  10.7  10.9   6.9  10.7  13.0  11.6   9.5

A0's own checks
---------------

The steps of `make signoff` on A0, on the sign-off run's extraction::

   a0-check-floorplan      passed   59.4% utilization, 4,492 wrapper registers at their pin edges
   a0-scan-sim             passed   16 of 16 chains
   a0-check-vt             passed   SLVT 5.65% of cells
   a0-check-hold-buffers   passed   7,260 cells, 2.60% of the cell area
   a0-check-clock-slew     failed   114.5 ps at SS on clkbuf_leaf_624 to 627
   a0-check-clock-tree     failed   flop skew 124.5 ps at SS, 23 macros outside their window
   a0-b0-gap               failed   12,692 cells predicted (6,850 hold endpoints, 5,842 data nets)
   a0-x-check              passed   control outputs known after reset, on the synthesized netlist

The macros' clocks now come within 35 ps of each other at SS, and their
wrapper registers sit 47 to 98 ps after them at FF, so 23 of them miss
the 40 to 60 ps window by being late.
