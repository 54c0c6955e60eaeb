Global route 12: channel widths from the logic that each channel holds
=====================================================================

Global routes 10 and 11 overflowed over the north half of the staging
column, on M6, the only horizontal layer over a macro. On every
placement the packer ring and about a third of the lane registers lay
east of the column, in C3, and the placer filled C1, C2 and C3 to about
40% each. C2 was 42% of the free width, yet the floorplan gives it the
sorter, the planner, both lanes, the packer ring and the skid buffer,
about 70% of the placed logic. The placer evens out the density, so
what C2 could not hold went to its neighbours, and the lane-to-packer
nets then crossed the column.

The free width (221 um, the core less four macro columns) is now shared
out by a flow setting, `CHANNEL_SHARES` in `flow/config.mk`, and two
sets of shares were run on the netlist of global route 11 (commit
7f0fb09's RTL), each from the floorplan to the main global route on 5
threads. The east band takes what the others leave.

.. list-table::
   :header-rows: 1

   * - Band
     - Global route 11
     - 12a
     - 12b
   * - west band
     - 0.09 (19.9 um)
     - 0.08 (17.7 um)
     - 0.075 (16.6 um)
   * - C1
     - 0.21 (46.5 um)
     - 0.17 (37.6 um)
     - 0.14 (31.0 um)
   * - C2
     - 0.42 (92.8 um)
     - 0.52 (115.0 um)
     - 0.56 (123.8 um)
   * - C3
     - 0.19 (42.0 um)
     - 0.15 (33.2 um)
     - 0.15 (33.2 um)
   * - east band
     - 0.09 (19.8 um)
     - 0.08 (17.6 um)
     - 0.075 (16.5 um)

The outer bands stay above 16 um, the 14 um that a tapped row segment
needs plus the 2 um halo. Both outer bands were filled to only 15 to
20%, since the intake pulls toward the payload pins in C1.

Where the units were placed
---------------------------

Flip-flops by band after global placement, counted by instance name:

.. list-table::
   :header-rows: 1

   * - Unit (flip-flops)
     - Band
     - Global route 11
     - 12a
     - 12b
   * - packer (2,506)
     - C2 / C3
     - 141 / 2,006
     - 1,457 / 795
     - 2,097 / 361
   * - both lanes (1,720)
     - C1 / C2 / C3
     - 446 / 537 / 611
     - 103 / 1,349 / 141
     - 4 / 1,584 / 114
   * - planner (2,211)
     - C1 / C2 / C3
     - 368 / 1,484 / 141
     - 87 / 1,983 / 33
     - 30 / 2,180 / 0
   * - staging and skid (3,388)
     - C2 / C3
     - 2,551 / 789
     - 2,445 / 820
     - 2,712 / 498
   * - output FIFO (3,128)
     - C2 / C3
     - 768 / 1,583
     - 953 / 1,683
     - 25 / 2,475

On the shares of 12b every unit sits where the floorplan puts it: the
packer ring and both lanes in C2 beside the staging pins, and the
output FIFO in C3. The placer still fills the channels evenly (C1
36.1%, C2 41.3%, C3 37.4% on 12b), but C2 now holds 11,231 um2 of cells
where it held 8,218 um2.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route 11
     - 12a
     - 12b
   * - global placement
     - converged, iteration 1,388, HPWL 1,800,282 um
     - converged, iteration 1,475, HPWL 1,731,707 um
     - converged, iteration 1,763, HPWL 1,735,811 um
   * - repair at placement
     - -6.0 ps
     - -8.4 ps
     - +0.15 ps
   * - tree repair
     - -55.2 ps, 1,559 endpoints, 5,837 hold buffers
     - -84.4 ps, 1,857 endpoints, 7,893 hold buffers
     - -31.3 ps, 356 endpoints, 6,412 hold buffers
   * - main global route, overflow
     - 966 tracks (454 on M6)
     - 16 tracks
     - 27 tracks (17 on M6)
   * - setup, hold and TNS at global route
     - -183.8 ps, -29.5 ps, -81.8 ns
     - -95.7 ps, -19.3 ps, -89.1 ns
     - -75.7 ps, -17.0 ps, -21.7 ns

The main route of 12b::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              940679        456752           48.56%             1 /  0 /  4
   M4             1466640        708798           48.33%             1 /  0 /  1
   M6             1587618        581037           36.60%             2 /  0 / 17
   Total          8836391       3508650           39.71%             4 /  2 / 27

Both sets of shares remove the congestion over the staging column.
The shares of 12b also give the best timing at every stage, since the
lanes and the packer ring are no longer stretched across C1, C2 and C3,
and they become the flow's setting (commit ee8a649). The floorplan
check passes on 12b's placement. Global placement still runs every
routability round that it allows, since its congestion estimate stays
above its target (1.216 on 12b), and took 14.8 min here.

Routability rounds (global route 12c)
-------------------------------------

Global placement on 12b ran fifteen routability rounds, each reverting
to its snapshot with more inflation, and ended with "could not reach
target": the placer's weighted congestion estimate fell from 1.778 to
about 1.25 by the twelfth round and stayed there, while the global
route found only 27 overflowing tracks. The rounds took most of the
placement's 885 s. Global route 12c took 12b's floorplan and netlist
and stopped the rounds at an estimate of 1.30 (`-routability_target_rc_metric`),
on 4 threads::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.2852
   [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.
   [INFO GPL-1001] Global placement finished at iteration 1032

The estimates of rounds 1 to 8 were those of 12b to the fourth digit,
so the placement does not depend on the thread count up to there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12b (fifteen rounds)
     - 12c (eight rounds)
   * - global placement
     - 885 s, iteration 1,763, HPWL 1,735,811 um
     - 726 s, iteration 1,032, HPWL 1,695,960 um
   * - repair at placement
     - +0.15 ps
     - +0.01 ps
   * - tree repair
     - -31.3 ps, 356 endpoints, 6,412 hold buffers
     - -19.7 ps, 195 endpoints, 7,151 hold buffers
   * - main global route
     - 27 tracks, -75.7 ps, hold -17.0 ps, TNS -21.7 ns
     - 27 tracks, -75.7 ps, hold -13.3 ps, TNS -13.1 ns

The target of 1.30 is the flow's setting from commit 728bba0. CI's
global placement on that commit stopped at the same iteration (1,032).
