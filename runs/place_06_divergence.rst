Placements 06 to 10: scan chains, the frozen outline and global placement
=========================================================================

From placement 06 the chains are stitched after the first global
placement, and the sorter, planner and clock-gate enables are those of
commits c5944a3 and 0f6a02a. Four global placements were tried before
one gave a usable result. Each change below came from the run before
it.

Placement 06, stock timing passes (overflow 64% and 20%, buffers kept).
The second timing pass at 19.5% overflow removed 25,845 buffers and
inserted 22,852, and the placement then diverged::

   [INFO GPL-0101]    Iter: 2191, overflow: 0.195, keep resizer changes at: 1, HPWL: 1663502769
        2230 |   0.2811 |  8.756414e+06 |  +32.52% |  2.01e-05 |
        2480 |   0.2840 |  1.930847e+07 |   +0.86% |  2.23e-05 |

The run was stopped at iteration 2490.

Placement 06b, buffers of the timing passes reverted
(`GPL_KEEP_OVERFLOW = 0`). Global placement converged, but the resize
step then buffered the spread select nets slew-first, as chains of up to
60 BUFx3, and setup repair started from -2,061 ps. Gain buffering
(`repair_design -buffer_gain 4`) on the same database still left
-1,035 ps. The run was stopped in repair.

Placement 07, one timing pass at 64% overflow, buffers kept, with the
outline frozen (358.3 x 224.1 um). It converged, but without the late
pass the net weights did not follow the repaired netlist: repair started
from -408 ps and ended at -168 ps, with 30 register groups below
-100 ps, led by the staging read decisions from the planner::

   -167.6      3 u_stage.owed_q[]
   -163.1    128 u_stage.staged[]
   -154.8      2 u_planner.bank_valid_q[]
   -145.9    424 g_lane[].u_rotator.lane_data[]

Placement 08b, passes at 64% and 30% overflow, diverged like placement
06 (HPWL 3.6 m at iteration 4470) and was stopped.

Placement 09 held the planner's registers to the north part of C2 (an
inclusive region of 88.8 x 93.1 um, made in a pre-placement hook that is
not kept), with the stock passes. It diverged right after the second timing pass, as
placement 06 did::

   [INFO GPL-0101]    Iter: 1264, overflow: 0.193, keep resizer changes at: 1, HPWL: 1951551748
        1300 |   0.3410 |  5.451170e+06 | +131.41% |  7.85e-06 |
        2670 |   0.3548 |  2.457188e+07 |   -1.00% |  1.40e-05 |

Placement 10 kept the region and turned the routability passes off. It
diverged in the same way, 40 iterations after the second timing pass::

   [INFO GPL-0101]    Iter: 340, overflow: 0.192, keep resizer changes at: 1, HPWL: 1775343539
         380 |   0.3061 |  3.658230e+06 |  +51.58% |  1.27e-05 |
         870 |   0.3179 |  2.665233e+07 |   +0.36% |  2.32e-05 |

So the trigger is the second timing pass near 19% overflow and the
buffers it keeps, with or without the routability passes. Placement 08a
came through it, and placements 06, 09 and 10 did not.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing passes
     - Global placement
     - WNS before repair
     - WNS after repair
   * - 06
     - 64%, 20%, kept
     - diverged
     - not reached
     - not reached
   * - 06b
     - 64%, 20%, reverted
     - converged
     - -2,061 ps
     - stopped
   * - 07
     - 64%, kept
     - converged
     - -408 ps
     - -168 ps
   * - 08b
     - 64%, 30%, kept
     - diverged
     - not reached
     - not reached
   * - 09
     - 64%, 20%, kept, planner region
     - diverged
     - not reached
     - not reached
   * - 10
     - 64%, 20%, kept, planner region, no routability passes
     - diverged
     - not reached
     - not reached

The stock passes are kept (placement 08a, which converged with them).
Global placement has no guard against divergence in the flow, so a
diverged run shows only as a long global placement and a failed timing
check.

Later finding
-------------

The second timing pass is not the cause on its own. The placement
without pins, which has no timing pass, diverges in the same way, and
the cause is the placer's bin grid and the unchecked growth of its
density penalty on this design. Placement 15 gives the log lines and
the setting that made global placement converge.
