Detailed route 06: closure run on the bump-fed grid
===================================================

Routed database 05 missed setup by 197.5 ps and hold by 52.5 ps, had
475 ps of slew at the staging write data, 200 ps on one leaf clock net
and 16% of static drop (`drt_05_final_grid.rst`). This run puts every
fix that could be justified then into one flow from synthesis:

- the power grid of commit 06b4ce4, built once at the floorplan, with
  the M8 and M9 mesh at 2.0 um per strap and 6.0 um per net, the
  edit-list banks on a grid of their own and the feed points at the
  NP's bumps;
- global placement with coarser bins and a wirelength reference
  (`place_15_convergence.rst`);
- every SRAM wrapper register locked beside its macro's pin edge for
  global placement (4,468 registers);
- clock-gate clones halved until a group spans at most 24 um;
- scan_en timed over four core cycles in the flow only;
- repair of slew (to 100 ps), setup and hold on global-route parasitics,
  with the macro clock chains trimmed there;
- the routed timing ECO (`make route-eco`).

Placement 17
------------

The synthesized netlist equals that of database 05 apart from source
paths. Both global placements converged, the one without pins at
iteration 454 and the main one at iteration 1,238, without a revert::

   [INFO GPL-1001] Global placement finished at iteration 454
   [INFO GPL-1001] Global placement finished at iteration 1238

Repair at placement started at -78.4 ps with 1,784 failing endpoints
and met timing on placement wires (+0.4 ps, TNS 0). Placement took
13.5 minutes on 8 threads, global placement 8.4 of them. The floorplan
check passes with 4,492 wrapper registers within 10 um of their pin
edges, at 56.5% utilization.

Placement 16 had run before the settings of placement 15, with the
registers at their pin edges and the clone span bound. Its global
placement went back to a snapshot at 22% overflow, its tree's repair
ended at -70.5 ps (TNS -53.3 ns) on placement wires with 7,147 hold
cells, and it was stopped in global route once placement 15 had shown
the cause of the divergence.

Clock tree 09
-------------

The first attempt at the clock tree started its repair at -198 ps on
the SE pins of the clock-gate clones. The flow times scan_en from the
core clock edge, and with 756 clones (339 before the span bound) its
tree no longer fit one core cycle. Sign-off ties scan_en low in func and
gives it 6 ns in shift, so the flow's SDC now allows it four core
cycles (commit after 8d765da), and the step was run again::

   Clock gates: 277, clones added: 756
         0* | ... |  -84.670 |    -7836.9 |   -59949.6 |   2062 | u_out_fifo.out_data\[126\]$_DFFE_PP_/D
      final | ... |  -26.324 |    -5433.0 |    -4858.1 |    558 | u_out_fifo.spare_data\[138\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 8777 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree's repair, placement parasitics
     - Clock tree 08 (database 05)
     - Clock tree 09
   * - setup WNS
     - -75.4 ps
     - -26.3 ps
   * - setup TNS
     - -40.0 ns
     - -4.9 ns
   * - failing endpoints
     - 1,437
     - 558
   * - hold cells
     - 9,748
     - 8,777
   * - clock-gate clones
     - 339
     - 756

Global route 07 and 08
----------------------

Global route 07, with the stock thirty congestion rounds, did not clear
its overflow. The congestion reports of rounds 10 and 20 listed 695 and
748 gcells, nearly all horizontal, 1,012 of the 1,536 overflowing
tracks of round 20 between x = 220 and 240 um, in the rows in front of
the staging column, where the write-data registers now stand. After
round 30 the router took the double-spacing rule off one clock trunk
net and began thirty new rounds::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_120_core_clk
   [INFO GRT-0102] Start extra iteration 1/30

A run beside it with five rounds took the rule off four nets, one at a
time, in nineteen rounds. Both were stopped. With 756 clone nets the
tree has 2,520 nets with the trunk rule, so global route 08 takes the
rule off every net before routing and runs five rounds. It ended with
1,280 overflowing tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              936211        446459           47.69%             5 /  0 / 312
   M4             1462247        727058           49.72%             4 /  0 / 394
   M6             1587767        685834           43.19%             3 /  0 / 551
   Total          8825145       3710505           42.04%            14 /  3 / 1280
   [INFO GRT-0018] Total wirelength: 2439436 um

The flow's incremental route after power recovery then stopped the step
on GRT-0116, since it does not allow overflow where the main route
does. The pre-route hook now passes -allow_congestion to every
incremental end, and the step was run again.

With overflow left, that run stopped again a step later: after the
antenna check the flow estimates parasitics on the global routes, and
the estimator found none (EST-0005). The flow's step cannot end with
overflow, so global route 09 is the project's own step
(`flow/global_route.tcl`): the same pre-route hook, pin access and main
route, written as it ends. It gave the same overflow as route 08, and
on its parasitics::

   worst slack max -109.98
   worst slack min -22.81
   tns max -44836.21

The repair on global-route parasitics and the macro clock trim of the
post-route hook could not run on a route with overflow, and were taken
out. Setup, hold and slew are left to the routed ECO.

Detailed route 06
-----------------

Detailed route 06 ran on 14 threads for 50 minutes (28.7 GB peak). It
began with fewer violations than route 05 and came down as fast, but
eleven markers at one spot stayed through the last passes::

   0th 49671   1st 9746   2nd 8317   3rd 547   4th 197   5th 186
   6th 166     7th 135    8th 56     9th 45    10th 38   11th 24
   12th 23     13th 23    14th 11    15th 11   16th 11

All eleven lie on M4 between x = 61.8 and 62.1 um and y = 81.5 and
84.0 um, east of payload macro 2, in the strip of its wrapper
registers, where a core M5 strap at x = 62.16 um drops its via stack to
the rails. Six of them are shorts to VDD, four to VSS, and the nets are
the wrapper's write data and the cells beside it. The router could not
reach those pins past the stack's M4 landings in sixteen passes.

Sign-off
--------

The whole `signoff run --record` on database 06 ran on 12 threads.
It passes lock, design, bench, coverage, mutants, size, structure,
placement, equiv, gatesim, crossings, grid, macros, parasitics,
corners, power, sdc, constrained and exceptions, and the static drop
(the ir check fails only because its pending row can now go). It fails
lvs and drc at the spot above, and rtl stays open on the check's own
fault (`rtl_01_register_pairing.rst`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 05
     - Database 06
   * - setup WNS at SS, func
     - -197.5 ps, 2,832 endpoints
     - -154.4 ps, 1,992 endpoints
   * - setup TNS at SS
     - -149.8 ns
     - -49.6 ns
   * - hold WNS at FF
     - -52.5 ps, 65 endpoints
     - -26.3 ps, 668 endpoints
   * - data pins over 150 ps at SS
     - 1,252, worst 474.7 ps
     - 2,307, worst 343.6 ps
   * - register clock slew at TT
     - 197.3 ps
     - 38.4 ps
   * - clock-tree pins over 80 ps at SS
     - 4, worst 200.5 ps
     - 22, worst 146.2 ps
   * - port-register skew at SS
     - 65.3 ps
     - 90.6 ps
   * - flop skew at SS / FF
     - 121.6 / 84.5 ps
     - 143.4 / 100.1 ps
   * - macros in the 40 to 60 ps window at FF
     - 2 of 24
     - 5 of 24
   * - static drop, VDD / VSS
     - 16.1% / 16.3%
     - 2.28% / 2.01%
   * - power at TT
     - 233.8 mW
     - 245.9 mW
   * - B0 gap
     - 9,470 cells
     - 12,978 cells
   * - routing, DRC, LVS
     - clean
     - 11 markers, 16 DRC markers, 3 shorts
   * - utilization, routed
     - 58.7%
     - 59.5%

The drop now meets its limit, with the bumps as feed points. Setup
improved by 43 ps and its TNS by two thirds, with converged placement,
the registers at their pin edges and the tree's repair starting closer.
Register clock slew is inside its limit now that no clone net spans more
than 24 um.

What got worse follows from what could not run. The repair on
global-route parasitics and the macro clock trim were taken out when the
global route kept its overflow, and the routed ECO was not run, since
its detailed route redid the whole die in the B0 ECO on database 05. So
no slew or hold repair ran after the tree's, which leaves 2,307 slow
pins, 668 hold endpoints at FF and a B0 gap of 12,978 cells. The
wrapper registers at the pin edge of staging bank 1 half 0 are the
latest sinks of the tree, which sets the port skew and the flop skew.

The worst setup path runs inside the sorter. Most of it is a chain of
five placement buffers that carries one signal to about a hundred loads
in series, with 400 ps between the first and the last::

   u_sorter.a_holds_before[11]$_DFF_P_/QN (SDFHx1)            0.5470
   place58518/Y (BUFx3)     20.4 fF                            0.8641
   place58517/Y (BUFx5)     10 loads                           0.9358
   place58515/Y (BUFx5)     26 loads                           1.0294
   place58514/Y (BUFx5)     16 loads                           1.1116
   place58513/Y (BUFx3)     16 loads                           1.1851
   place58512/Y (BUFx5)     33 loads                           1.2594
   u_sorter.cut_next[249]$_DFF_P_/D                            1.5349
   slack (VIOLATED)                                           -0.1544

The tree's repair worked on placement wires, where such a chain looked
short, and no repair ran on the routed wires.

The worst hold path at FF runs from a skid register on a clock-gate
clone (clock at 265.4 ps) through six hold buffers into a staging
write-data register at the pin edge (clock at 377.2 ps)::

   u_stage.g_skid[0].data_q[93]$_DFF_P_/CLK                    0.2654
   hold83349 ... hold81126 (six BUFx2)                         0.3569
   u_stage.g_bank[1].g_half[0].u_staging.write_data[180]/D     0.3573
   capture clock, uncertainty, CRPR and library hold           0.3837
   slack (VIOLATED)                                           -0.0263

The static drop from the sign-off run's voltage files, worst per tile
(`make drop-map`), north at the top::

   VDD, mV  y 179.3  10.2  11.4  12.0   6.7  10.1  15.9  13.9  11.2
            y 134.5   9.7  13.7  14.5  11.4   9.7  12.8  11.2  10.2
            y  89.6   6.9  15.6  12.8  11.5  12.5  12.1  11.8   8.2
            y  44.8  10.0  12.2  12.9   9.6  11.8  13.6  12.8  11.0
            y   0.0   8.4   8.9  10.7   6.5  10.7  11.8  12.1   9.5
   VSS, mV  y 179.3   9.1   8.8  10.5   5.9   9.1  14.1  12.1   9.2
            y 134.5   9.7  12.3  12.2  11.4   9.0  11.5  10.7   9.5
            y  89.6   7.4  13.4  11.8  11.3  11.6  11.1  10.5   5.2
            y  44.8   9.9  12.1  12.7   9.1  11.6  13.5  11.9   9.9
            y   0.0  10.1  10.7  13.9   7.0  12.6  12.9  13.4  10.6

The clock insertion at SS, from the sign-off run's port-skew lines and
`make check-clock-tree`::

   port_skew/func/SS/core_clk: 0.090576 ns (at most 0.05),
     u_stage.g_bank[1].g_half[0].u_staging.write_data[176]/CLK at 0.5482, mean 0.4576
   core_clk flops: 18347 pins, insertion 404.8 to 548.2 ps, skew 143.4 ps
   core_clk macros: 24 pins, insertion 332.5 to 389.1 ps, skew 56.5 ps

Not run or not checked
----------------------

- The routed ECO (`make route-eco`) and the B0 ECO did not run in this
  run. Both ran on this database later (`drt_07_route_eco.rst`,
  `eco_02_b0_on_database_06.rst`), and the hand-off views of A0 were
  built from it then.
- The eleven routing markers were not repaired.
- The strip of the wrapper registers was not widened, although global
  route found its overflow there.
