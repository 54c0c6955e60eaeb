Placement 15: global placement convergence
==========================================

Since placement 06, global placement has diverged in most runs after
its second timing pass and gone back to a snapshot at about 21%
overflow. Placement 13 ended this way::

   [INFO GPL-0101]    Iter: 2023, overflow: 0.194, keep resizer changes at: 1, HPWL: 1600461720
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 25176, deleted: 24073
        2040 |   0.1731 |  1.716991e+06 |   +5.10% |  1.56e-05 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.1475, HPWL increase: 31.8363%.
   [WARNING GPL-0999] Revert to iter: 2025 overflow: 0.215 HPWL: 1621868306

The record of placements 06 to 10 put the cause on the second timing
pass. The first global placement, the one without pins that spreads
the flops for the scan stitch, diverges in the same way, although it
has no timing pass, no routability pass and no change to the netlist.
It did so in 12 of the 15 runs kept in the build area, and in
placement 13::

         440 |   0.1551 |  1.181641e+06 |   +0.50% |  1.86e-05 |
         450 |   0.2084 |  1.468085e+06 |  +24.24% |  2.69e-05 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0501437, HPWL increase: 25.9383%.
   [WARNING GPL-0999] Revert to iter:  433 overflow: 0.176 HPWL: 1175781093

Cause
-----

The total area is not near the limit. After the first timing pass and
the routability inflation, the cells take 21,422 um2 of the 46,379 um2
of free space (46%), against a target density of 0.59.

Every divergence starts below 20% overflow, once the density penalty
has reached 1e-5 to 2e-5 and the density term leads the step. The
placer multiplies the penalty by 1.05 each iteration, less only when
the wirelength grows by a sizeable part of its reference of 446,000 um
in one iteration. Here the wirelength is 1.6e6 to 1.8e6 um, and even in
a divergence it grows by 30,000 to 80,000 um an iteration, so the
multiplier stays near 1.05. The penalty rises by a factor of 1.6 every
ten iterations while the placement comes apart, and nothing slows it.

Two things start the divergence:

* The bin grid. The placer sizes its bins to the average cell
  (0.156 um2 at a density of 0.55) and takes its limit of 512 x 512,
  so a bin is 0.69 x 0.43 um. The 18,410 scan flops are 1.35 um wide
  or more and hold 38% of the cell area (6,710 of 17,790 um2). On so
  fine a grid the density under a flop changes sharply from one step
  to the next. This alone breaks up the placement without pins.
* The second timing pass. Its resizer run replaces 24,000 to 27,000
  buffers at 19% overflow, while the placer keeps its step and momentum.

Fix
---

We tried three settings that follow from this, on the floorplan,
netlist and power grid of placement 13. Each goes in
`GLOBAL_PLACEMENT_ARGS`, so the placement without pins gets it too.

* Placement 15a slows the penalty throughout (`-max_phi_coef 1.03`
  instead of 1.05).
* Placement 15b halves the bin count in each direction
  (`-bin_grid_count 256`), for bins of 1.38 x 0.86 um, about one flop
  wide and three rows high.
* Placement 15d adds a reference of 20,000 um to the bin grid of 15b
  (`-reference_hpwl 20000000`, in database units). That is about 1% of
  the wirelength, so the penalty stops growing when the wirelength
  grows by 1% in one iteration and falls when it grows faster. A
  healthy iteration changes the wirelength by well under 0.5%.

Placements 15a and 15b ran with the design as placed in placement 13.
Placement 15c repeats 15b, and 15d ran, with the SRAM input registers
fixed at their macro pin edges before global placement (4,468
registers), as the placement settings now do. Placements 15a and 15b
used 2 threads, 15c and 15d 4 threads.

Placement 15a converged without pins (at iteration 806, in 103 s
against 50 s), but global placement still diverged after the second
timing pass::

        3330 |   0.1830 |  1.602639e+06 |   +1.33% |  1.03e-05 |
        3340 |   0.2149 |  1.882803e+06 |  +17.48% |  1.24e-05 |
   [WARNING GPL-0999] Revert to iter: 3310 overflow: 0.220 HPWL: 1572276826

Placement 15b converged in both placements and went through the second
timing pass (27,283 gcells created, 23,062 deleted). Placement 15c, the
same setting with the registers fixed, diverged after that pass::

        1570 |   0.1265 |  1.842071e+06 |   +0.42% |  1.18e-05 |
        1580 |   0.1366 |  2.018979e+06 |   +9.60% |  1.72e-05 |
   [WARNING GPL-0999] Revert to iter: 1543 overflow: 0.211 HPWL: 1815728212

Placement 15d converged in both placements. After the second timing
pass the wirelength rose by 4.8% and the penalty grew by 1.41 in ten
iterations instead of 1.63, and the placement settled::

   [INFO GPL-0101]    Iter: 1386, overflow: 0.193, keep resizer changes at: 1, HPWL: 1809815081
        1390 |   0.1827 |  1.895744e+06 |   +4.84% |  4.04e-06 |
        1400 |   0.1717 |  1.813845e+06 |   -4.32% |  5.69e-06 |
        1435 |   0.0983 |  1.779598e+06 |          |  2.29e-05 |
   [INFO GPL-1001] Global placement finished at iteration 1435

We keep the setting of placement 15d, with the stock timing and
routability passes and the stock step bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - 13
     - 15a
     - 15b
     - 15c
     - 15d
   * - placement without pins
     - 17.6%, diverged
     - converged
     - converged
     - converged
     - converged
   * - global placement, final overflow
     - 21.5%, diverged
     - 22.0%, diverged
     - 10.0%
     - 21.1%, diverged
     - 9.8%
   * - iterations run
     - 2,040
     - 3,340
     - 1,374
     - 1,580
     - 1,435
   * - routability rounds
     - 19
     - 15
     - 13
     - 16
     - 11
   * - HPWL at the end
     - 1,621,868 um
     - 1,572,277 um
     - 1,611,943 um
     - 1,815,728 um
     - 1,779,598 um
   * - global placement time
     - 841 s, 6 threads
     - 1,037 s, 2 threads
     - 616 s, 2 threads
     - 658 s, 4 threads
     - 591 s, 4 threads

Placements 13, 15b and 15d went on through repair and detailed
placement. The timing after detailed placement is at SS on placement
wires, read on each database with the same script.

.. list-table::
   :header-rows: 1

   * - Figure
     - 13
     - 15b
     - 15d
   * - WNS / violating endpoints before repair
     - -91 ps / 666
     - -210 ps / 1,393
     - -142 ps / 1,793
   * - WNS / TNS after repair
     - -30 ps / -1.55 ns
     - -70 ps / -0.73 ns
     - +0.4 ps / 0
   * - legalization, mean / max displacement
     - 0.3 / 22.7 um
     - 0.2 / 25.4 um
     - 0.3 / 24.7 um
   * - WNS / TNS after detailed placement
     - -28 ps / -1.31 ns
     - -65 ps / -0.36 ns
     - -6.2 ps / -0.012 ns
   * - violating endpoints after detailed placement
     - 173
     - 88
     - 3
   * - cell area
     - 17,790 um2
     - 17,949 um2
     - 18,148 um2

In placement 15b one endpoint stands out (`u_stage.stage_ready`,
-65 ps), and the next misses by 20 ps. In placement 15d the three
misses are staging write-data registers of bank 1, at -6.2, -5.5 and
-0.3 ps. Repair starts further out than in placement 13, most likely
because the snapshot of placement 13 was still packed at 21% overflow,
so its wires looked shorter than they were until legalization.

Not checked
-----------

* The timing of placement 15d comes from both the converged placement
  and the fixed SRAM input registers, and the two were not separated.
* The clock tree, routing and sign-off were not run on placement 15d,
  so the global route congestion and the routed timing are open.
* Each setting ran once. Placement 15b converged but 15c did not, so a
  setting can pass on one netlist and fail on the next.
* The power grid with M6 pairs every 6.48 um, on which global
  placement did not converge, was not tried.
