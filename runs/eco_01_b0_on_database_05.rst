ECO 01: the B0 ECO on routed database 05
========================================

The stepping
------------

B0 is A0 with tighter timing and no RTL change. Its constraints differ from A0's in two lines, and
are kept as a patch on the A0 SDC (`eco/prw_b0.sdc.patch`):

========================  =======  =======
Constraint                A0       B0
========================  =======  =======
Hold uncertainty          5 ps     10 ps
Data max transition       150 ps   100 ps
Clock max transition      80 ps    80 ps
========================  =======  =======

The clock tree, the macros and every flip-flop are frozen. The ECO may add or resize at most 3,000
cells and move at most 1% of A0's cells, and it must not make setup at SS worse.

How the ECO is built
--------------------

``make eco`` takes A0's routed database and sign-off's SS and FF extraction and works in its own flow
variant (``b0``) under ``B0_WORK``:

- The repair session removes fill, reads the SPEF for SS and FF, and reads the B0 SDC as the flow
  reads it (``MODE`` unset), so that the functional paths and the scan shift paths are timed in one
  graph. It freezes the tree by tracing it from both clock ports (5,534 cells, 4,196 clock nets made
  dont_touch) and bars every register cell from sizing.
- ``repair_design`` fixes slew at SS against the 100 ps limit, ``repair_timing -hold`` fixes hold at
  FF with a 2 ps margin, and a second ``repair_design`` cleans up after the hold buffers.
- Every unchanged cell is locked around ``detailed_placement``, so only new and resized cells move.
  The wires of every touched net are destroyed and the incremental global route reroutes them.
- ``make`` checks that 30 GB are free before the route session, which runs ``detailed_route`` (with a
  retry that clears the nets named in a DRT-1231 stop), one round of antenna repair, fill and
  ``global_connect``, counts the change against A0 and writes ``6_final.odb``, ``.def``, ``.v`` and
  ``.sdc``. The GDS comes from ORFS's ``do-gds`` on the flow variant.
- Each stage is a file target (``5_1_grt.odb``, ``6_final.odb``, ``6_final.gds``), so a change to
  A0's SDC, the patch or a script rebuilds from that stage on.

Tool problems met on the way, each fixed in the scripts:

- Read over the functional SDC in the same session, ``MODE=shift`` timed setup at -8,022 ps, and
  OpenSTA's scene commands (``define_scene``) found no paths on this database. Shift is therefore not
  repaired on its own reading. Sign-off times it.
- With sign-off's SPEF and no estimate behind it, ``repair_design`` judged split nets on their old
  extracted trees and left 1,306 pins over 100 ps. With the global-route estimate it stopped on
  RSZ-0074 (the stored guides of ``u_intake.bank_bus_next[15]`` reach one of its two pins). The
  placement estimate, made before the SPEF is read and after fill is removed, avoids both.
- ``global_route -end_incremental`` was still maze routing after 25 minutes. A plain ``global_route``
  on the routed block routes only the nets without wires, and took 1 min 58 s for the 7,347 touched
  nets (6 overflowing gcells left).
- ORFS's GDS merge must read a real ``6_final.def`` in the results folder. Through a symbolic link
  KLayout resolved the LEF paths from the link's target, dropped every via with warnings only, and
  wrote 172.6 MB against 234.3 MB. The read-back of the hand-off GDS would not catch that.

Figures on routed database 05
-----------------------------

In the repair session (SPEF for untouched nets, placement estimate for new ones), from
``logs/asap7/prw/b0/eco.log``:

====================================  ==========  ==========
Figure                                A0          B0
====================================  ==========  ==========
Hold WNS, FF, B0 SDC                  -57.0 ps    +2.0 ps
Setup WNS, SS                         -197.5 ps   -150.2 ps
Pins over their max transition, SS    10,312      80
====================================  ==========  ==========

The 80 pins left are 28 output ports (``pb_req_handle``, ``scan_out``), 3 register clock pins on
frozen tree nets (the A0 leaf net behind ``u_intake.g_entry[0]``, at 200 ps), and 49 data pins that
``repair_design`` counted as repaired. These are estimates. Sign-off's timing of the routed B0 has
not been run.

The change, from ``repair_design`` and ``repair_timing``:

- slew: 3,096 buffers in 2,875 nets and 706 resized cells
- hold: 260 hold buffers and 8 resized cells, 308 endpoints
- clean-up: 1 buffer
- 4,063 cells placed by ``detailed_placement`` (max displacement 19.6 um), 7,347 nets rerouted

Counted against A0 in the route session (``logs/asap7/prw/b0/route.log``):

==========================  ==========  ==========
Count                       B0          Limit
==========================  ==========  ==========
Cells added                 3,357       
Cells resized               706         
Added plus resized          4,063       3,000
Cells moved                 260         1,488 (1% of 148,808)
Cells removed               0           
==========================  ==========  ==========

The added cells are 2,888 buffers (BUFx2 to BUFx8) and 469 delay cells (HB1xp67 and HB4xp67). Only
resized cells moved, since every other cell was locked.

The ECO needs 4,063 changed cells, against the limit of 3,000. Slew repair alone needs 3,802,
since 2,898 nets miss 100 ps and each needs at least one buffer or a larger driver.

Runtimes on 4 threads: the repair session took 6 min 58 s at 6.1 GB peak, including 1 min 58 s of
global routing.

Detailed routing did not finish. A first attempt (35 GB free) was stopped 20% into the first
iteration. A second (41 GB free) spent 10 min 40 s on pin access and 49 min 49 s on the first
iteration, which ended with 56,345 violations at 23.7 GB peak. It was stopped 10% into
the second iteration. The router rerouted the whole die rather than the touched nets: A0's own route
had 46,356 violations after its first iteration and needed 16, 21, 15 and 7 minutes for its first
four iterations on 14 threads, so the ECO route would need roughly three hours on 4 threads. B0 has
no routed database, GDS, sign-off timing or hand-off views yet.

Sign-off on B0 before detailed routing
--------------------------------------

``signoff run signoff/prw_b0.toml --only size,equiv,structure,frozen,placement,goals -j 4`` on the
repair session's database (``5_1_grt.odb`` standing in for ``6_final.odb``):

- equiv proves B0's netlist equal to A0's final netlist: 603 of 603 outputs and 18,418 of 18,418
  registers, with their clocks and resets, and 4,536 macro inputs.
- frozen passes: no change to the clock tree, the logic, the pins, the pin order or the outline.
- placement, size and structure pass.
- goals: ``eco_cells`` fails at 4,063 against 3,000, and ``eco_moved_margin`` passes at -1,228.1
  (260 cells moved). The locked bench goals report no figure, since ``--only`` leaves the bench out.

Sign-off configuration
----------------------

B0 has its own configuration, which includes B0's limits first and then A0's locked limits. The
first timing entry that matches a clock binds, so B0's 10 ps of hold uncertainty binds for
``core_clk`` and ``ring_clk`` in ``func`` and for every clock in ``shift``. The 100 ps transition
limit is in B0's SDC only, because the locked limits already set ``max_slew_ns`` and an included file
cannot set it again. The electrical check reads the SDC's limit.

``signoff run signoff/prw_b0.toml --only lock,sdc -j 1`` passed 23 of 23 sdc items on B0's SDC in
59 min. The same limits with A0's SDC in ``func`` fail, which shows that B0's entries bind::

    fail uncertainty/func: core_clk hold, ring_clk hold: 0.005 ns (above 0 and at least 0.01)

The ``[frozen]`` table starts from A0's routed database and keeps the clock tree, the logic, the pins,
the pin order and the outline. equiv compares B0's final netlist with A0's. Two goals hold the ECO
limits (``eco_cells`` and ``eco_moved_margin``). The database paths are ``[vars]`` entries
(``a0_results``, ``b0_results``), so that a run can point at any build::

    signoff run signoff/prw_b0.toml -D b0_results=B0_RESULTS -D a0_results=A0_RESULTS

The hand-off views of A0 from routed database 05 were built and read back by `make handoff-a0`; PRW integration (Hand-off views) describes them.
