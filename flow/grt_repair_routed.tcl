source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repair.odb 5_1_grt_repair.sdc
source $::env(FLOW_SCRIPTS)/fastroute.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The router holds no routes of the database that it reads, so every net is routed again first. The
# route is the one that the repair step ended with.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# SECOND REPAIR ON THE NEW ROUTES
# On database 10 the full route took setup from -78.5 ps on the old guides back to -170.9 ps, since
# the repaired paths were laid around the congestion. What the new routes break is repaired once more
# inside an incremental route, which holds every other net, so each change is routed among them. The
# incremental session must allow the congestion left, or the resizer's first reroute stops on GRT-0232.
global_route -start_incremental -allow_congestion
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
