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
# -168 ps), so slew, setup and hold are repaired again on the routes. Data nets go to 90 ps at SS and
# hold to 10 ps beyond A0's own limits, the margins that the B0 ECO needs on its frozen flops and macros.
# The repair runs outside an incremental route, as the flow's own step does. Inside one every change is
# routed as it is made, and the slew repair slowed to about 250 nets a minute.

# The resizer skips a net that case analysis holds constant, which left the test_mode net at 449 ps at SS
# on routed database 12. The mode is freed for the slew repair alone and tied again as the func SDC ties it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(DATA_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin 0 -repair_tns $::env(GRT_REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# RESET INPUTS IN SHIFT
# In func the raw resets enter their synchronizers asynchronously and are false paths for hold. In shift
# they are timed, and sign-off found ring_rst_n 14 ps short of hold there (B0 on database 08) and
# core_rst_n 26 ps short (database 09). The check is the same in both modes, so the exception is lifted
# for one hold repair here and then set again.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
unset_path_exceptions -hold -from $reset_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_checks -from $reset_inputs -path_delay min -format end
set_false_path -hold -from $reset_inputs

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

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
