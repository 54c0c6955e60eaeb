Detailed route 09: repair on the global route, wrapper registers off the power straps
======================================================================================

Database 09 is built from the floorplan of database 08 (same netlist and
grid) by the flow of commit aa752c9, on 8 threads with detailed routing
on 14. It takes four changes at once, each for a miss of database 08:

- The wrapper registers are kept out from under the core M5 power
  straps and one M3 track beside them (`flow/place_wrappers.tcl`), for
  the router markers under the strap pair beside payload macro 2. This
  is the second attempt at those markers; the first moved cells on the
  routed database (`fix_01_router_markers.rst`).
- The global route step splits every clock net whose loads see more
  than 65 ps on its parasitics (`flow/clock_split.tcl`), for the 114 ps
  leaf-buffer inputs of database 08.
- The same step trims the macro clock chains in two rounds on its
  parasitics, for the 23 macros outside their window.
- A new step repairs slew to 100 ps, setup, and hold with a 10 ps
  margin on the global route's parasitics (`flow/grt_repair.tcl`), for
  the setup, slew and hold misses and the B0 gap.

Placement
---------

The wrapper script placed the same 4,468 registers, now clear of 900
strap segments::

   place wrappers: 4468 registers fixed at their macro pin edges, clear of 900 M5 straps

Global placement did not converge this time. After its second
timing-driven pass (24,539 buffers against 19,013 on database 08) the
wirelength jumped by 31% and 41% in two iterations, and the placer went
back to its snapshot at 21.3% overflow::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter: 1840 overflow: 0.213 HPWL: 1854710429

Detailed placement then moved cells 0.5 um on average (0.3 um on
database 08) and 72,812 um in all, and the repair at placement ended at
+0.02 ps (database 08: -7.8 ps). The divergence is the one that
placement 15 had cured with coarser bins; the only input that changed is
the position of the wrapper registers, which the placer holds fixed. CI on
commit 98293e6 placed the same netlist on 6 threads and diverged at the
same iteration to the same snapshot (HPWL 1854710429), so the divergence
follows from the new register positions, not from chance, and it
lengthened CI's placement to 17 minutes.

Clock tree
----------

The tree step is unchanged. It cloned the gates into 771 clones (705 on
database 08), and its repair ended at -51.1 ps on 1,147 endpoints (TNS
-16.5 ns) with 7,144 hold buffers; database 08 ended at -59.1 ps on
1,958 endpoints (TNS -54.1 ns) with 7,260.

Global route
------------

The main route took 4.5 minutes and left 856 overflowing tracks, 581 of
them on M6 over the macro columns (database 08: 869). On its parasitics
setup was at -136.1 ps and hold at -12.3 ps (database 08: -168.0 ps and
-26.7 ps).

Four clock nets were split. A fifth split, on the first net of a macro
clock chain, left the trim unable to find that chain's stages, and the
run stopped in `make_instance` when the trim made a stage under a name
that was still in use. The splits now leave the chain nets to the trim.
`insert_buffer` itself stopped with a floating-point exception in the
legalizer on this database, so a split buffer is made by hand and
legalized with the trim's stages.

The trim changed 15 chains in its first round and 7 in its second. The
first repair after it, in the same session, stopped at once::

   [ERROR EST-0104] inconsistent parasitics state

The trim destroys and remakes chain nets outside the estimator's
incremental mode, and the estimator refuses to start a repair with
nets left invalid by such edits; which nets it held was not traced. The
repair is therefore a step of its own, which reads the trimmed database
(`5_1_grt_clock.odb`) in a new session.

Repair on the global route
--------------------------

The repair was first tried on database 08's global route, outside the
flow. Inside an incremental route the slew repair slowed to about 250
nets a minute, so it runs outside one, as the flow's own step does, and
only the legalized result is routed incrementally. On database 08 it
took 75 minutes (slew 29, setup 24, hold 22)::

   database 08 global route      setup -168.0 ps   hold -26.7 ps   TNS -104.1 ns
   after slew repair (5,915 buffers)  -171.3          -30.9           -170.3
   after setup and hold repair        -78.8            +8.8            -49.2

On database 09 the step read the trimmed database in a new session,
where the trim and the splits had moved hold to -22.6 ps and TNS to
-64.9 ns (setup stayed at -136.1 ps). It took 34 minutes::

   [INFO RSZ-0034] Found 1867 slew violations.
   [INFO RSZ-0038] Inserted 2746 buffers in 1605 nets.
   [INFO RSZ-0094] Found 2797 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 559 out of 2797 (20.00%) violating endpoints...
   [INFO RSZ-0051] Resized 1887 instances: 293 up, 1 up match, 0 down, 1593 VT
   [INFO RSZ-0046] Found 1512 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1902 hold buffers.
   worst slack max -69.50
   worst slack min 4.64
   tns max -41963.79

A weakness of the split into two sessions showed in the incremental
route at the end: the new session's router holds only the nets that the
repair touched, not the routes read from the database, so it routed
them on an empty grid (6.5% usage, no overflow) and their guides ignore
the congestion of the rest. A full global route in the second session
would avoid that.

Detailed route 09
-----------------

Detailed routing ran 16 passes on 14 threads in 2 hours (29.7 GB
peak), against 46.5 minutes for database 08, and ended with 445
markers::

   database 09:  0th 73878  1st 22863  2nd 21058  3rd 5838  4th 3742  5th 2948
                 6th 2675   7th 2461   8th 2348   9th 1720  10th 1357  11th 1041
                 12th 1001  13th 796   14th 649   15th 609  16th 445
   database 08:  0th 48712  1st 9530   2nd 7531   3rd 621   ...  16th 6

The spot under the M5 strap pair beside payload macro 2 is clean: no
marker lies within x = 55 to 70 um, y = 55 to 110 um, where database 08
kept six and database 06 eleven. But 439 of the 445 markers now lie in
front of the staging column, at x = 218 to 222 um, y = 25 to 35 um
(bank 1 half 1) and y = 140 to 150 um (bank 0 half 1), most of them
end-of-line keep-outs and shorts on M2 to M4; 175 of those lie within
0.7 um of a core M5 strap pair, the one at x = 218.4 um just west of
the wrapper strip. Two changes of this run crowd that spot:

- The staging strips hold three register columns where they held four,
  since a strap pair crosses each strip, so the wrapper registers spread
  over more rows, and their input nets cross the pair at x = 218.4 um.
- The repair's new nets (2,746 slew buffers, 1,902 hold buffers and
  the setup repair's cells) were routed on an empty grid (see above), so
  their guides ignore the congestion of this front as of every other
  spot. Which of them cross it was not counted.

Which of the two weighs more was not separated. The next run routes
the repaired design again in full in the repair's session, so that its
guides see the congestion, and widens the wrapper strip by one column
so that a strip crossed by a strap pair keeps four.

Sign-off checks
---------------

With 445 markers the database is no sign-off candidate, so only
sign-off's parasitics, slack, clocks and electrical checks were run
(`signoff run signoff/prw.toml --only parasitics,slack,clocks,electrical`),
and the project's own checks on that extraction. Routing, DRC, LVS,
drop, power and the function checks were not run on it. The shorts
among the 445 markers join nets in the extraction, so the figures near
the staging column are approximate.

Setup at SS improved by 70 ps and hold at FF by 24 ps over database 08.
The worst setup path now runs from the sorter's cut-cover registers
into the planner: five placement and wire buffers carry the signal
across the channel (225 ps), and the capturing register sits behind a
planner clock-gate clone, 71 ps earlier than the launching one::

   u_sorter.cut_cover_slot[23]$_DFF_P_/CLK                   0.4679
   place70893 .. place70891 (5 buffers)                      0.7500
   _148418_ .. _148431_ (MAJx2 chain)                        0.9998
   u_planner.entry_first_q[13]$_DFF_P_/D                     1.4349
   u_planner.entry_first_q[13]$_DFF_P_/CLK (behind u_icg_clone29)  1.3966
   slack (VIOLATED)                                         -0.0829

In shift, hold now misses at two endpoints only, `core_rst_n` into the
core reset synchronizer's first stage, by 25.6 ps at SS (database 08:
-27.9 ps on 21 scan inputs of staging registers). The output path from
the reset synchronizer to `pb_rsp_credit` misses setup by 49.6 ps,
which database 08 met. Both are reset paths that the repair on the
global route did not close; why it left them was not traced.

Port-register skew fell from 71.6 to 56.4 ps at SS (32 registers over,
led by a staging skid register) and passes at TT and FF. The project's
own checks on the same extraction::

   check-clock-slew   failed   86.7 ps at SS on 2 pins (clkbuf_macro_2/A, clkbuf_macro_23_pad2/A); 78.5 ps at TT, 75.8 ps at FF
   check-clock-tree   failed   flop skew 100.3 ps at SS, 70.6 ps at FF; 16 of 24 macros outside their window
   check-vt           passed   SLVT 6.38% of cells
   check-hold-buffers passed   9,046 cells, 3.13% of the cell area
   b0-gap             failed   8,046 cells predicted (5,407 hold endpoints, 2,639 data nets)

The two clock pins over 80 ps are inputs of macro clock-chain buffers,
which the splits leave to the trim; the trim moves whole stages and
does not look at their slew. Eight macros now sit inside their window
at FF (one on database 08). Nine of the sixteen others (the four
staging macros, four edit-list banks and FIFO quarter 3) spread their
wrapper registers over 20 to 40 ps, more than the 20 ps window, which
the trim cannot narrow. The other seven lie 0.1 to 16.8 ps outside, all
on the late side: on the routed tree the registers come later after
their macro than on the global route's estimate that the trim used.

B0 repair on database 09
------------------------

The B0 ECO's repair (`make b0-repair` on this extraction) needed 3,082
cells on its own estimate, against 10,160 on database 08::

   B0 a0: hold WNS -7.2 ps, setup WNS -82.9 ps, 8151 slew violators
   [INFO RSZ-0038] Inserted 2512 buffers in 2342 nets.
   [INFO RSZ-0039] Resized 479 instances.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   B0 final: hold WNS 2.1 ps, setup WNS -97.0 ps, 36 slew violators

That is 82 cells over the cap before its route. Its route, sign-off and
own checks were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Database 08
     - Database 09
   * - setup WNS at SS, func
     - -152.6 ps, 3,191 endpoints, TNS -114.5 ns
     - -82.9 ps, 1,969 endpoints, TNS -43.4 ns
   * - hold WNS at FF, func
     - -26.6 ps, 554 endpoints
     - -2.2 ps, 8 endpoints
   * - data pins over 150 ps at SS
     - 1,878, worst 340.1 ps
     - 54, worst 273.2 ps
   * - clock-tree pins over 80 ps at SS
     - 18, worst 114.5 ps
     - 2, worst 86.7 ps
   * - port-register skew at SS
     - 71.6 ps
     - 56.4 ps
   * - flop skew at SS / FF
     - 124.5 / 92.7 ps
     - 100.3 / 70.6 ps
   * - macros inside their window at FF
     - 1 of 24
     - 8 of 24
   * - B0 gap
     - 12,692 cells
     - 8,046 cells
   * - B0 repair before its route
     - 10,160 cells
     - 3,082 cells
   * - router markers after pass 16
     - 6
     - 445

Not run on database 09: sign-off's routing, DRC, LVS, drop, power,
rtl and function checks, the scan simulation and the x-check, the B0
route and B0 sign-off, and the hand-off views.
