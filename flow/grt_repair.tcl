source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_clock.odb 5_1_grt_clock.sdc
source $::env(FLOW_SCRIPTS)/fastroute.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The placement estimate missed the global route's setup by 90 ps on routed database 08 (-78 ps against
# -168 ps), so slew, setup and hold are repaired again on the routes. Data nets go to 100 ps at SS and
# hold to 10 ps beyond A0's own limits, the margins that the B0 ECO needs on its frozen flops and macros.
# The repair runs outside an incremental route, as the flow's own step does. Inside one every change is
# routed as it is made, and the slew repair slowed to about 250 nets a minute.
repair_design -slew_margin $::env(DATA_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement

# FULL ROUTE AFTER REPAIR
# This session's router holds no routes of the database that it read, so an incremental route laid the
# repaired nets on an empty grid (6.5% usage on database 09), blind to the congestion in front of the
# staging column. Every net is routed again instead.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# SECOND REPAIR ON THE NEW ROUTES
# On database 10 the full route took setup from -78.5 ps on the old guides back to -170.9 ps, since
# the repaired paths were laid around the congestion. What the new routes break is repaired once more
# inside an incremental route, which holds every other net, so each change is routed among them.
global_route -start_incremental
repair_design -slew_margin $::env(DATA_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_2.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
