source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# DETAILED ROUTE
# Every signal net is routed again on its global route. With the untouched wires kept, the router's
# first pass routes only the changed nets and may not move the wires in their way: on routed database
# 06 it counted 2.4 million violations at 40% of that pass, on M2 and M3 at the pins of the new cells.
# It can stop with DRT-1231 on a pin of a net that was not touched. The nets that its message names
# lose their wires too, and it runs again.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "route eco: wires of $cleared nets cleared"
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  set named [lmap word [regexp -all -inline {[^\s'"(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set net
  }]
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![llength $named]} {
    error $message
  }
  foreach net $named {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route eco: DRT-1231, [llength $named] more nets cleared"
}
global_connect
check_antennas

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
