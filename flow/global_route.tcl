source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# GLOBAL ROUTE WITH OVERFLOW
# The flow's own step runs an incremental route and an estimate after the main route, and with overflow
# left it stopped on GRT-0116 and then on EST-0005 (global route 08). Here the main route is written as
# it ends, and detailed routing clears the overflow.
source $::env(FLOW_SCRIPTS)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
