Runs
====

Each row is one run of the flow on the design as committed then. Setup
and hold slack are at SS in `func`, with OCV and uncertainty, on ideal
clocks until a clock tree exists, except the hold of placement 01, which
its record gives at FF. TNS is in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place 01
     - detailed placement
     - -1357
     - -3013
     - -17.7
     - 22% at global placement
     - not run
     - 26,151
     - place_01_first_rtl.rst
   * - place 02
     - detailed placement
     - -939
     - -1928
     - +28.3
     - none reported
     - not run
     - 18,169
     - place_02_lean_units.rst
   * - place 03
     - detailed placement
     - -862
     - -1170
     - +25.2
     - none reported
     - not run
     - 18,398
     - place_03_stage_path.rst
   * - place 04
     - detailed placement
     - -387
     - -615
     - +28.8
     - none reported
     - not run
     - 18,490
     - place_04_issue_window.rst
   * - place 05
     - detailed placement
     - -21
     - -0.31
     - +21.7
     - none reported
     - not run
     - 17,659
     - place_05_lvt_repair.rst
   * - place 06
     - global placement, diverged
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - place_06_divergence.rst
   * - place 06b
     - setup repair, stopped
     - -2,061 before repair
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - place_06_divergence.rst
   * - place 07
     - detailed placement
     - -168
     - -135
     - +14.6
     - none reported
     - not run
     - 18,165
     - place_06_divergence.rst
   * - place 08b
     - global placement, diverged
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - place_06_divergence.rst
   * - place 08a
     - detailed placement
     - -112
     - -34.4
     - +14.8
     - none reported
     - not run
     - 17,699
     - place_08_frozen_outline.rst
   * - place 09
     - global placement, diverged
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - place_06_divergence.rst
   * - place 10
     - global placement, diverged
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - place_06_divergence.rst
   * - cts 01
     - clock tree on placement 08a
     - -178 (flow repair)
     - -117 (flow repair)
     - -94.5 (flow repair, FF)
     - not run
     - not run
     - 19,812 (153,278 cells, 14,006 of them hold cells)
     - cts_01_first_tree.rst
   * - grt 01
     - global route on cts 01, stopped
     - not measured
     - not measured
     - not measured
     - 50 gcells after 25 extra iterations
     - not run
     - 19,812
     - grt_01_first_route.rst
   * - place 11
     - detailed placement
     - -140
     - -7.3
     - +18.2
     - none reported (global placement diverged at 21%)
     - not run
     - 17,563
     - place_11_staging_reads.rst
   * - cts 02
     - clock tree on placement 11
     - -168 (flow repair)
     - -48.1 (flow repair)
     - -42.9 (flow repair, FF)
     - not run
     - not run
     - 19,605
     - cts_02_gate_clones.rst
   * - place 12
     - detailed placement
     - -8.9
     - -0.012
     - +21.4
     - none reported (global placement diverged at 21%)
     - not run
     - 17,516
     - place_12_head_copies.rst
   * - place 12b
     - setup repair, stopped
     - -1,193 in repair
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - place_12_head_copies.rst
   * - cts 03
     - clock tree on placement 12
     - -186 (flow repair)
     - -47.2 (flow repair)
     - -37.3 (flow repair, FF)
     - not run
     - not run
     - 19,839
     - cts_03_placement_12.rst
   * - grt 02
     - global route on cts 03
     - not measured
     - not measured
     - not measured
     - none, after 11 extra iterations
     - not run
     - 19,839
     - cts_03_placement_12.rst
   * - place 13
     - detailed placement
     - -28.1
     - -1.31
     - +16.4
     - none reported (global placement diverged at 22%)
     - not run
     - 17,794
     - cts_04_no_late_gates.rst
   * - cts 04
     - clock tree on placement 13
     - -75 (flow repair)
     - -40.0 (flow repair)
     - +10.0 (flow repair, FF)
     - not run
     - not run
     - 19,768
     - cts_04_no_late_gates.rst
   * - cts 05
     - clock tree on placement 13, taken back
     - -70 (flow repair)
     - -41.4 (flow repair)
     - +10.0 (flow repair, FF)
     - not run
     - not run
     - not measured
     - cts_04_no_late_gates.rst
   * - drt 01
     - detailed route on grt 02, stopped in pass 7
     - not measured
     - not measured
     - not measured
     - none at global route
     - 5,963 after pass 6
     - 19,839
     - drt_01_first_detailed_route.rst
   * - cts 06
     - clock tree on placement 13, the same as cts 04
     - -75 (flow repair)
     - -40.0 (flow repair)
     - +10.0 (flow repair, FF)
     - not run
     - not run
     - not measured
     - cts_04_no_late_gates.rst
   * - cts 07
     - clock tree on placement 13, taken back
     - -86 (flow repair)
     - -50.3 (flow repair)
     - -38.7 (flow repair, FF)
     - not run
     - not run
     - not measured
     - cts_04_no_late_gates.rst
   * - drt 02
     - two passes of detailed route on cts 04
     - not measured
     - not measured
     - not measured
     - none at global route
     - 32,649 after pass 1
     - 19,768
     - drt_01_first_detailed_route.rst
   * - drt 03
     - initial detailed route on cts 04, own layer adjustments
     - not measured
     - not measured
     - not measured
     - none at global route
     - 88,388 after the initial route
     - 19,768
     - drt_01_first_detailed_route.rst
   * - cts 08
     - clock tree 04's hooks on placement 13, trunk rule at the default width
     - -75.4 (flow repair)
     - -40.0 (flow repair)
     - +10.0 (flow repair, FF)
     - not run
     - not run
     - 19,768
     - drt_04_first_routed_database.rst
   * - grt 05
     - global route on cts 08, own layer adjustments
     - not measured
     - not measured
     - not measured
     - none, after 11 extra iterations
     - not run
     - 19,768
     - drt_04_first_routed_database.rst
   * - drt 04
     - detailed route, fill and GDS on grt 05; whole sign-off run
     - -144.9 (sign-off, SS)
     - -102.7 (sign-off, SS)
     - -73.1 (sign-off, FF)
     - none at global route
     - 0 after pass 9; sign-off DRC clean
     - 19,768
     - drt_04_first_routed_database.rst
   * - place 14
     - whole flow on the grid of commit 4916d0d, stopped in global placement
     - not reached
     - not reached
     - not reached
     - 0.31 at iteration 8,660, not settling
     - not run
     - not reached
     - drt_05_final_grid.rst
   * - grt 06
     - global route on cts 08 with the final grid
     - not measured
     - not measured
     - not measured
     - none, after 11 extra iterations
     - not run
     - 19,768
     - drt_05_final_grid.rst
   * - drt 05
     - detailed route, fill and GDS on grt 06; whole sign-off run
     - -197.5 (sign-off, SS)
     - -149.8 (sign-off, SS)
     - -52.5 (sign-off, FF)
     - none at global route
     - 0 after pass 8; sign-off DRC clean
     - 19,768
     - drt_05_final_grid.rst
   * - place 15a
     - global placement, placement 13's design, `-max_phi_coef 1.03`
     - not reached
     - not reached
     - not reached
     - 22.0%, diverged after the second timing pass
     - not run
     - not reached
     - place_15_convergence.rst
   * - place 15b
     - detailed placement, placement 13's design, `-bin_grid_count 256`
     - -65 (placement wires)
     - -0.36
     - not measured
     - 10.0%, converged
     - not run
     - 17,949
     - place_15_convergence.rst
   * - place 15c
     - global placement, as 15b with the SRAM input registers at their pin edges
     - not reached
     - not reached
     - not reached
     - 21.1%, diverged after the second timing pass
     - not run
     - not reached
     - place_15_convergence.rst
   * - place 15d
     - detailed placement, as 15c with `-reference_hpwl 20000000`
     - -6.2 (placement wires)
     - -0.012
     - not measured
     - 9.8%, converged
     - not run
     - 18,148
     - place_15_convergence.rst
   * - rtl 01
     - sign-off's rtl check on routed database 05's netlists and on cut-down designs of the same RTL
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - not a flow run
     - rtl_01_register_pairing.rst
   * - place 16
     - clock tree and global route on a placement diverged at 22% (settings before placement 15), with the SRAM input registers at their pin edges; stopped in global route
     - -70.5 (tree repair, placement wires)
     - -53.3
     - +10.0 after repair
     - not reached
     - not run
     - not measured
     - drt_06_closure.rst
   * - place 17
     - detailed placement on the bump-fed grid, converged, registers at their pin edges
     - +0.4 (placement wires)
     - 0
     - not measured
     - 9.9% at global placement, converged
     - not run
     - not measured
     - drt_06_closure.rst
   * - cts 09
     - clock tree on placement 17, clone spans of 24 um, scan_en over four cycles
     - -26.3 (placement wires)
     - -4.9
     - +10.0 after 8,777 hold cells
     - not reached
     - not run
     - not measured
     - drt_06_closure.rst
   * - grt 07
     - global route on cts 09, thirty rounds, stopped in the router's second set of rounds
     - not measured
     - not measured
     - not measured
     - 748 gcells after round 20
     - not run
     - not measured
     - drt_06_closure.rst
   * - grt 08
     - as grt 07 with five rounds and no trunk rule, stopped by the flow on GRT-0116 and EST-0005
     - not measured
     - not measured
     - not measured
     - 1,280 tracks
     - not run
     - not measured
     - drt_06_closure.rst
   * - grt 09
     - the project's own global route step on cts 09
     - -110.0 (global-route parasitics)
     - -44.8
     - -22.8
     - 1,280 tracks
     - not run
     - not measured
     - drt_06_closure.rst
   * - drt 06
     - detailed route, fill and GDS on grt 09; whole sign-off run
     - -154.4 (sign-off, SS)
     - -49.6 (sign-off, SS)
     - -26.3 (sign-off, FF)
     - 1,280 tracks at global route
     - 11 markers after pass 16; 16 sign-off DRC markers
     - 20,422
     - drt_06_closure.rst
   * - drt 07
     - routed ECO on database 06 (repair on extraction, every signal net routed again), fill and GDS; no sign-off run
     - -197.9 (own extraction, SS)
     - -71.6
     - -42.8
     - 513 tracks at the ECO's global route
     - 69 markers after pass 16
     - not measured
     - drt_07_route_eco.rst
   * - eco 02
     - B0 ECO on database 06 (repair, data nets routed again, fill and GDS); whole sign-off run of prw_b0
     - -326.8 (sign-off, SS)
     - -214.9 (sign-off, SS)
     - -8.9 (sign-off, FF, B0 uncertainty)
     - 530 tracks at the ECO's global route
     - 22 markers after pass 16; 6 sign-off DRC markers
     - not measured
     - eco_02_b0_on_database_06.rst
   * - fix 01
     - route fix on database 06 (cells out of a box at the power strap pair, their nets routed again), stopped at 80% of the router's first pass; then on database 08 to its end
     - not measured
     - not measured
     - not measured
     - not measured
     - database 08: 184 markers after pass 16 (6 before)
     - not measured
     - fix_01_router_markers.rst
   * - drt 08
     - make signoff from a clean checkout: the flow to GDS (same flow as drt 06); whole sign-off run
     - -152.6 (sign-off, SS)
     - -114.5 (sign-off, SS)
     - -26.6 (sign-off, FF)
     - 869 tracks at global route
     - 6 markers after pass 16; 7 in sign-off's routing check; 8 sign-off DRC markers
     - 20,333
     - drt_08_clean_checkout.rst
   * - eco 03
     - B0 ECO on database 08 inside the clean-checkout make signoff (repair, data nets routed again, fill and GDS); whole sign-off run of prw_b0
     - -307.1 (sign-off, SS)
     - -297.4 (sign-off, SS)
     - -3.0 (sign-off, FF, B0 uncertainty); -14.4 in shift
     - 338 tracks at the ECO's global route
     - 4 markers after pass 16; 8 sign-off DRC markers
     - 21,114
     - eco_03_b0_on_database_08.rst
   * - drt 09
     - the flow to GDS from database 08's floorplan, with wrapper registers off the M5 straps, clock splits and macro trim at global route, and repair on the global route; sign-off's parasitics, slack, clocks and electrical checks only
     - -82.9 (sign-off, SS)
     - -43.4 (sign-off, SS)
     - -2.2 (sign-off, FF); -25.6 in shift
     - 874 tracks at global route
     - 445 markers after pass 16; sign-off routing, DRC and LVS not run
     - 21,082
     - drt_09_global_route_repair.rst
   * - place 18b
     - global placement and resize on database 10's floorplan, second timing pass at 35% overflow (it never ran)
     - -86.4 (placement wires)
     - -41.7
     - not measured
     - 9.9% at global placement, converged
     - not run
     - not measured
     - place_18_timing_passes.rst
   * - place 18d
     - global placement and resize on database 10's floorplan, both timing passes virtual
     - -1,400.1 (placement wires)
     - -5,690.7
     - not measured
     - 10.0% at global placement, converged
     - not run
     - not measured
     - place_18_timing_passes.rst
   * - grt 10
     - the flow from database 09's floorplan with strips of four register columns clear of the straps, the reset synchronizer at the middle of its gated ports, and a full global route after the repair; stopped after that route, not routed in detail
     - -170.9 (global route, after repair)
     - -59.1
     - -18.0 (global route, after repair)
     - 3,437 tracks at global route after repair (3,251 before)
     - not run
     - not measured
     - grt_10_database_10.rst
   * - grt 10p
     - as grt 10 with the packet-buffer pins over C2 only, to the main global route
     - -92.8 (tree repair, placement wires)
     - -113.4
     - not measured
     - 4,400 tracks at global route
     - not run
     - not measured
     - grt_10_database_10.rst
   * - place 18r
     - global placement on database 10's floorplan with the lane and packer flip-flops in a region over C2; stopped in the repair at placement
     - -518.7 at the start of the repair (placement wires)
     - -1,261.4
     - not measured
     - 9.9% at global placement, converged
     - not run
     - not measured
     - grt_10_database_10.rst
   * - grt 11
     - the flow from synthesis on the RTL that keeps every select copy, to the main global route; stopped there
     - -183.8 (global route, before repair)
     - -81.8
     - -29.5 (global route, before repair)
     - 966 tracks at global route
     - not run
     - not measured
     - grt_10_database_10.rst
   * - grt 12a
     - global route 11's netlist on channel shares 0.08, 0.17, 0.52 and 0.15, floorplan to the main global route
     - -95.7 (global route, before repair)
     - -89.1
     - -19.3 (global route, before repair)
     - 16 tracks at global route
     - not run
     - not measured
     - grt_12_channel_shares.rst
   * - grt 12b
     - the same on shares 0.075, 0.14, 0.56 and 0.15 (the flow's setting from commit ee8a649), floorplan to the main global route
     - -75.7 (global route, before repair)
     - -21.7
     - -17.0 (global route, before repair)
     - 27 tracks at global route
     - not run
     - not measured
     - grt_12_channel_shares.rst
   * - grt 12c
     - 12b's floorplan, routability rounds stopped at an estimate of 1.30, to the main global route
     - -75.7 (global route, before repair)
     - -13.1
     - -13.3 (global route, before repair)
     - 27 tracks at global route
     - not run
     - not measured
     - grt_12_channel_shares.rst
   * - drt 12
     - global route 12b through the repair on the global route (first repair, reset inputs' hold, full route), detailed route and GDS; a whole sign-off run, the project's own checks and the B0 repair to its estimate
     - -57.5 (sign-off, SS)
     - -9.9 (sign-off, SS)
     - -4.2 (sign-off, FF, both modes)
     - 34 tracks at global route after repair
     - 1 marker after pass 16; LVS clean, DRC passed on 166 of 828 windows
     - 20,980
     - drt_12_database_12.rst
   * - grt 13
     - the clean-checkout run's clock tree (commit 0b36558) through the repair on the global route with a 40% slew margin and `test_mode` free, to its full route
     - -106.1 (global route after repair; the clean-checkout run's 34% read -94.9)
     - -65.7
     - -6.5 (global route after repair; -2.0 at 34%)
     - 149 tracks at global route after repair (106 at 34%)
     - not run
     - 21,310 (20,890 at 34%)
     - grt_13_repair_margins.rst
   * - drt 13
     - `make signoff` from a clean checkout of commit 0b36558: the flow to GDS, a whole sign-off run with `--record`, the project's own checks and the B0 ECO
     - -127.9 (sign-off, SS)
     - -74.2 (sign-off, SS)
     - -7.6 (sign-off, FF, both modes)
     - 131 tracks at the main global route, 106 after the repair
     - none after pass 6; LVS clean, DRC passed
     - 20,890
     - drt_13_clean_checkout.rst
   * - place 19
     - database 13's global placement through the resize step with each input buffer moved to its pin, then the tree, the main global route and the repair on it (40% slew margin)
     - -19.8 (placement repair; database 13 -50.2), -66.9 (global route after repair; database 13 -94.9)
     - -2.1 (placement), -28.3 (global route after repair)
     - +0.2 (global route after repair; database 13 -2.0)
     - 141 tracks at the main global route, 164 after the repair
     - not run
     - not measured
     - place_19_input_buffers.rst
   * - eco 04
     - the B0 ECO on routed database 13 inside its `make signoff`: repair, route, a whole B0 sign-off run with `--record` and B0's own checks
     - -194.7 (sign-off, SS)
     - -122.4 (sign-off, SS)
     - -3.7 (sign-off, SS, 10 ps uncertainty); -1.7 at FF
     - none (route of the data nets)
     - none after pass 5; LVS clean, DRC passed
     - 3,599 cells added or resized
     - eco_04_b0_on_database_13.rst
   * - grt 14
     - the flow of commit 8bcbf2e on the RTL with the staging write-data select on a register, through the repair on the global route and its full route
     - -112.0 (placement repair), -123.4 (main global route), -114.6 (after repair)
     - -3.1 (placement), -17.5 (main global route), -3.9 (after repair)
     - -4.6 (after repair)
     - 22.3% at global placement (diverged), 230 tracks at the main global route, 359 after the repair
     - not run
     - not measured
     - grt_14_staging_write_select.rst
   * - drt 14
     - `make signoff NUM_CORES=8` from a clean checkout of commit 8bcbf2e: the flow to GDS, sign-off's extraction, a whole A0 sign-off run with `--record` and the project's own checks
     - -83.6 (sign-off, SS)
     - -34.7 (sign-off, SS)
     - -3.6 (sign-off, FF, both modes)
     - 146 tracks at the main global route, 164 after the repair
     - none after pass 8; LVS clean, DRC passed
     - 21,391
     - drt_14_clean_checkout.rst
   * - eco 05
     - the B0 ECO on routed database 14 inside its `make signoff`: repair, route, a whole B0 sign-off run with `--record` and B0's own checks
     - -160.2 (sign-off, SS)
     - -43.9 (sign-off, SS)
     - +0.6 (sign-off, 10 ps uncertainty, passed)
     - none (route of the data nets)
     - none after pass 5; LVS clean, DRC passed
     - 1,706 cells added or resized
     - eco_05_b0_on_database_14.rst
   * - grt 14b
     - as grt 14, with the placer's second timing pass at 25% overflow
     - -57.7 (placement repair), -107.7 (main global route), -85.2 (after repair)
     - -0.9 (placement), -9.7 (main global route), -1.8 (after repair)
     - -2.6 (after repair)
     - converged at global placement, 227 tracks at the main global route, 288 after the repair
     - not run
     - not measured
     - grt_14_staging_write_select.rst
   * - drt 15
     - `make signoff NUM_CORES=8` from a clean checkout of commit 7ea9ba6 (staging write-data select on a register, the placer's second timing pass at 25%, the planner's staging reads formed per entry): the flow to GDS, sign-off's extraction and a whole A0 sign-off run with `--record`
     - +0.3 (placement repair), -92.3 (main global route), -67.7 (after repair), -47.8 (sign-off, SS)
     - 0.0 (placement), -21.3 (main global route), -1.4 (after repair), -2.5 (sign-off, SS)
     - -9.1 (sign-off, FF, both modes)
     - converged at global placement, 218 tracks at the main global route, 405 after the repair
     - none after pass 8; LVS clean, DRC passed
     - 21,463
     - drt_15_clean_checkout.rst
   * - eco 06
     - the B0 ECO on routed database 15 inside its `make signoff`: repair, route, a whole B0 sign-off run with `--record` and B0's own checks
     - -196.2 (sign-off, SS)
     - -41.0 (sign-off, SS)
     - -1.0 (sign-off, FF, 10 ps uncertainty)
     - none (route of the data nets)
     - LVS clean, DRC passed
     - 1,974 cells added or resized
     - drt_15_clean_checkout.rst
   * - drt 16
     - `make signoff NUM_CORES=8` from a clean checkout of commit c03f52c (intake status and return-credit repairs), moved to 5d6f25c (testbench and documents) during the global route repair
     - +0.7 (placement repair), -78.9 (main global route), -37.3 (after repair), -52.1 (sign-off, SS)
     - 0.0 (placement), -11.4 (main global route), -1.6 (after repair), -3.1 (sign-off, SS)
     - +0.4 (sign-off, FF, both modes)
     - converged at global placement (iteration 851), 53 tracks at the main global route, 123 after the repair
     - none after pass 8; LVS clean, DRC passed
     - 21,467
     - drt_16_clean_checkout.rst
   * - eco 07
     - the B0 ECO on routed database 16: repair with setup before hold, the route of the data nets, threshold swaps on the routed block, a whole B0 sign-off run with `--record` and B0's own checks
     - -23.9 (repair estimate), -70.3 (after the route), -55.6 (sign-off, SS)
     - -0.55 (sign-off, SS)
     - -0.4 (sign-off, FF, 10 ps uncertainty)
     - 2 tracks at the ECO's global route
     - none after pass 8; LVS clean, DRC passed
     - 2,950 cells added or resized
     - eco_07_b0_on_database_16.rst
