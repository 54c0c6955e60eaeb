Global route 10: wider wrapper strips and a full route after the repair
======================================================================

Database 10 is built from database 09's floorplan and netlist by the
flow of commit 4e3f5de, on 8 threads. It was to be the third attempt at
the router markers in front of the staging column, with three changes
for the causes that the record of database 09 named, and two for its
other misses:

- Every wrapper strip widens until it holds four register columns clear
  of the core M5 strap pairs (`flow/place_wrappers.tcl`). The strips
  are now 6.2 to 8.7 um wide, where a fixed 6 um strip kept three
  columns wherever a pair crossed it.
- The repair on the global route ends with a full global route of every
  net (`flow/grt_repair.tcl`), so that the repaired nets no longer go
  onto an empty grid.
- The core reset synchronizer is fixed at the middle of the five
  handshake outputs that it gates, for the output setup miss at
  `pb_rsp_credit` and the shift hold miss at `core_rst_n`.
- A macro clock-chain stage whose loads see more than 65 ps on the
  global route is sized up to `BUFx16f`, for the two chain pins over
  80 ps.

The run was stopped after the repair on the global route, before
detailed routing, since the global route overflowed four times as much
as database 09's and its setup was far from met.

Placement and clock tree
------------------------

The wrapper script placed the same 4,468 registers::

   place wrappers: 4468 registers fixed at their macro pin edges, clear of 900 M5 straps
   place wrappers: strips 6.21 to 8.694 um wide
   place wrappers: core reset synchronizer at 179.13 169.56 um

Global placement diverged after its second timing pass, as on database
09 (`place_18_timing_passes.rst`), to a snapshot at 21.5% overflow with
3% more wirelength (HPWL 1,915,035 um against 1,854,710 um). The repair
at placement ended at -0.12 ps. The tree's repair ended at -46.0 ps
(1,556 endpoints, TNS -29.1 ns) with 6,510 hold buffers; database 09's
ended at -51.1 ps with 7,144.

Global route
------------

The main route left 3,251 overflowing tracks against 856 on database
09, and setup on its parasitics was -201.2 ps against -136.1 ps::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              935917        459007           49.04%             3 /  0 / 299
   M4             1462247        755756           51.68%             4 /  0 / 727
   M6             1587767        755615           47.59%             4 /  0 / 2227
   Total          8824851       3946253           44.72%            12 /  5 / 3273

Of the overflow in the congestion report, 2,911 of 3,136 tracks lie at
x = 220 to 260 um and y = 120 to 220 um, over the north half of the
staging column and its wrapper strip (668 of 858 on database 09). M6
is the only horizontal layer over a macro. Traced back through buffers
to their first logic driver, the nets in those gcells come from the
staging wrappers (238), the skid buffer (134), the sorter's cut
registers into the planner (182), the planner's tables (169) and the
`pb_rsp_data` ports (84). Of the 512 `pb_rsp_data` pins, 181 were
placed east of the staging column, over C3 and the column itself,
where the pin constraint allowed them.

Ten clock nets were split, the trim changed 11 and then 9 chains, and
two chain stages were sized up.

Repair and full route
---------------------

The repair took 116 minutes against 34 on database 09, most of it in
setup repair on 3,225 failing endpoints::

   [INFO RSZ-0038] Inserted 3175 buffers in 1808 nets.
   [INFO RSZ-0094] Found 3225 endpoints with setup violations.
       final |     204 |    2853 |      340 |     35 |   270 |    +0.1% |  -78.485 |    -8252.0 |   -43849.1 |   1881 | u_planner.look_pair_q\[5\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2027 hold buffers.

The full route that follows laid every net again with the congestion in
view, and it undid most of what the repair had gained on the old
guides::

   Total          8824852       3994447           45.26%            10 /  4 / 3437
   worst slack max -170.91
   worst slack min -18.04
   tns max -59122.60

The repair judges a net by the guides that the main route read from
the database, and a new buffer's nets by the placement estimate. Once
they are routed around the congestion, the paths grow again. The empty
grid of database 09 hid the same loss, which showed only in sign-off's
extraction (-69.5 ps on the repair's estimate, -82.9 ps routed).

Reset synchronizer
------------------

On the global route of database 10, `pb_rsp_credit` still runs from the
synchronizer's second stage through its test bypass (`AO21x2`) and four
`BUFx6f` of the reset tree, which the whole block shares, and it
arrives at 900.7 ps against 895.3 ps on database 09 (slack -2.0 ps
against +11.7 ps on each one's global route). The shorter distance did
not shorten the path, since the gating gates hang deep in that tree.
The move does lengthen the raw reset's wire to the first stage by
about 180 um, for the shift hold miss, which only sign-off's shift mode
times.

North pins over C2 (global route 10p)
-------------------------------------

To test whether the `pb_rsp_data` pins east of the staging column
caused the overflow, the packet-buffer pins were held over C2 alone and
the floorplan, placement, tree and global route were run again on 4 to
6 threads. The main route overflowed more, not less (4,400 tracks,
2,960 on M6), with the same hot spot (4,151 of 4,395 tracks at x = 220
to 260 um). Global placement diverged here too (snapshot at 21.5%), the
repair at placement ended at -33.0 ps and the tree's at -92.8 ps. The
pin change is not kept.

Where the units were placed
---------------------------

Counting flip-flops by band shows what crosses the column. The packer
ring belongs in C2 beside the lanes, so that only the complete word
crosses the staging column, yet on all three placements most of it lay
east of the column, in C3:

.. list-table::
   :header-rows: 1

   * - Flip-flops east of the staging column (in C3)
     - Database 09
     - Database 10
     - 10p
   * - packer (2,492)
     - 1,651
     - 1,779
     - 1,732
   * - both lanes (1,630)
     - 479
     - 518
     - 570
   * - planner (2,211)
     - 392
     - 607
     - 387
   * - skid buffer (2,080)
     - 680
     - 678
     - 637

A region was tried first (placement 18r, on database 10's floorplan and
8 threads). An inclusive placement group of type power domain, bounded
by C2 from PB's halo to the staging column's halo (19,525 um2), took
the 4,122 named flip-flops of both lanes and the packer (in the flat
netlist only the flip-flops keep their unit's name). Global placement
converged, for once without a divergence, but it spreads a region's
cells to the target density within the region, and at 6.8% of its area
the flip-flops were spread over all of C2. The wirelength rose by half
(HPWL 2,942,631 um at iteration 1,372, against 1,915,035 um), and the
repair at placement began at -518.7 ps on 6,729 endpoints, where
database 10's began at -70.9 ps on 1,429. The run was stopped there and the
region is not kept.

The placer fills C1, C2 and C3 evenly (40.0%, 40.5% and 41.5% of each
channel's area in cells on database 10), and C2, at 92.8 um, cannot
hold every unit that the floorplan gives it at that density. The
lane-to-packer nets then cross the column on M6, which is what
overflows. A region that only confines the flip-flops spreads them, so the next
change widens C2 at C3's expense, so that the packer's share of C3
(3,834 um2 of cells in 9,237 um2 on database 10) can move west, or
holds the packer in C2 without a density target of its own.

The RTL that keeps every select copy (global route 11)
------------------------------------------------------

After the select copies were held apart in the RTL (123,526 synthesized
cells), the flow of commit 7f0fb09 was run from synthesis to the main
global route on 8 threads and then stopped. Global placement converged
this time (iteration 1,388, the same in CI), the repair at placement
ended at -6.0 ps, and the tree's repair at -55.2 ps (1,559 endpoints)
with 5,837 hold buffers. The main route left 966 overflowing tracks
(454 on M6), near database 09's 856, with setup at -183.8 ps, hold at
-29.5 ps and TNS -81.8 ns on its parasitics. The packer ring still lay
east of the staging column (2,115 of its 2,492 flip-flops in C3), with
the output FIFO's descriptor queue west of it, in C2, so the
divergence alone does not explain where the ring goes. C2 is filled to
40.3% and C3 to 41.7%, as before.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 09
     - Database 10
   * - global placement
     - diverged, 21.3%, HPWL 1,854,710 um
     - diverged, 21.5%, HPWL 1,915,035 um
   * - repair at placement
     - +0.02 ps
     - -0.12 ps
   * - tree repair
     - -51.1 ps, 7,144 hold buffers
     - -46.0 ps, 6,510 hold buffers
   * - main global route
     - 856 tracks, -136.1 ps
     - 3,251 tracks, -201.2 ps
   * - after the repair
     - -69.5 ps on an empty grid
     - -78.5 ps on the old guides
   * - routed after the repair
     - 874 tracks (incremental)
     - 3,437 tracks, -170.9 ps, hold -18.0 ps (full route)

Database 10 was not routed in detail, and none of its sign-off checks
ran. It does not test the wider strips against the markers, since its
congestion comes from where the placer put the logic around the
staging column, which the divergence leaves to chance. The full route
after the repair stays: it is the route that detailed routing will
see. What it shows is that the repair must itself work on
congestion-aware routes, which is the next change to the step.
