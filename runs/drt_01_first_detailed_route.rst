Detailed route 01: global route 02
==================================

Detailed routing of global route 02 (placement 12, clock tree 03) runs
on 8 threads at about 23 GB. Pin access took about 10 minutes. The
router's violation count after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - initial route
     - 115,890
     - 36 min
   * - 1
     - 37,335
     - 43 min
   * - 2
     - 31,461
     - 37 min
   * - 3
     - 12,060
     - 27 min
   * - 4
     - 8,315
     - 19 min
   * - 5
     - 6,828
     - 18 min
   * - 6
     - 5,963
     - 16 min

After the initial route the largest groups were end-of-line keep-outs
on M2 (22,656), shorts on M2 (8,271) and spacing on M3 and M4::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
   Short                0      2   8271    398   3421     80   3117 ...
   eolKeepOut           0      0  22656      0   5217      0   6314 ...

After pass 6 the rectangle-only rule made up most of what was left, on
M2, M4 and M5, where the other kinds had nearly gone::

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       41     67      0    215      0     41      0      7
   Rect Only         1301    241      0   1937      0   1843      0     39
   Short               25     34      0     14      1      5      0      0

Pass 2 took the count down by only 16%, pass 3 by 62%, and passes 4
to 6 by 31, 18 and 13%. At that rate no pass count within reach ends at
zero, so the route was stopped during pass 7, and no routed database,
GDS or whole sign-off run came of it. M2 carries 44% of its global-route
capacity against 34 to 38% on M4 to M6 and 16% on M7, under the
platform's even layer adjustment of 0.25. The next route should move
work off M2 and M3 with layer adjustments of its own, and be judged by
the violation count after the first pass. A stopped route writes no report of places, so detailed route 02 ran
two passes on placement 13's tree (clock tree 04, global route with the
platform's adjustments) and wrote one. Its counts follow the same
course, 107,926 after the initial route and 32,649 after pass 1, and
94% of its 9,538 rectangle-only markers lie on clock nets, led by the
nets into the leaf buffers::

   net:clknet_7_36__leaf_core_clk_regs    64
   net:clknet_7_22__leaf_core_clk_regs    53
   net:clknet_7_96__leaf_core_clk_regs    53

Those are the nets that the post-CTS hook gives the clock-trunk rule,
at double width and double spacing. On these layers a wire of double
width cannot meet its vias with rectangles only, so the rule itself
makes the markers that the router cannot remove. The next tree keeps
the double spacing and drops the double width.

Detailed route 03 ran on the same tree with layer adjustments of the
project's own ahead of global routing (M2 0.5, M3 0.35, M4 to M7 0.2).
Global routing still ended with no overflow, after 11 extra iterations,
and moved work up: M2 demand fell by 29% and M3 by 16%, while M6 rose
by 24% and M7 by 39%. The initial detailed route left 18% fewer
violations, in 18 minutes against 24, with the M2 end-of-line keep-outs
and shorts down the most:

.. list-table::
   :header-rows: 1

   * - After the initial route
     - Route 02, platform adjustments
     - Route 03, own adjustments
   * - all violations
     - 107,926
     - 88,388
   * - M2 end-of-line keep-out
     - 21,496
     - 15,006
   * - M2 shorts
     - 7,945
     - 3,608
   * - M3 shorts
     - 3,034
     - 1,352

Both routes still carried the double-width trunk rule. The adjustments
are in the flow from here on.
