# REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed database 05 lost 120 ps of setup against the placement estimate at the tree, and its tree
# clocked 22 of 24 macros outside their window. So slew and setup are repaired again here, the macro
# clock chains are trimmed, and hold is repaired last. The flow's own repair at this step is off, since
# its incremental route stops on any overflow, and this one accepts a little for detailed routing to
# clear.
source $::env(FLOW_SCRIPTS)/macro_clock_procs.tcl
set block [ord::get_db_block]
set macro_lead 50
set lead_tolerance 6

proc macro_buffer {macro} {
  return [[[$macro findITerm clk] getNet] getFirstOutput]
}

# A new stage goes in front of the macro buffer, 2 um before it.
proc add_stage {macro index} {
  set block [ord::get_db_block]
  set buffer_input [[[macro_buffer $macro] getInst] findITerm A]
  set net [$buffer_input getNet]
  lassign [$buffer_input getAvgXY] found x y
  set name [[[macro_buffer $macro] getInst] getName]_trim$index
  make_instance $name BUFx8_ASAP7_75t_L
  place_inst -name $name -status PLACED -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0}]]
  set stage [$block findInst $name]
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  [$stage findITerm A] connect $net
  $buffer_input disconnect
  $buffer_input connect $new_net
  [$stage findITerm Y] connect $new_net
}

# The stage in front of the macro buffer is bypassed and removed, if it is a chain stage.
proc remove_stage {macro} {
  set buffer_input [[[macro_buffer $macro] getInst] findITerm A]
  set stage_net [$buffer_input getNet]
  set stage [[$stage_net getFirstOutput] getInst]
  if {![string match *_pad* [$stage getName]] && ![string match *_trim* [$stage getName]]} {
    return 0
  }
  set feed [[$stage findITerm A] getNet]
  $buffer_input disconnect
  $buffer_input connect $feed
  delete_instance [$stage getName]
  odb::dbNet_destroy $stage_net
  return 1
}

set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    lappend macros $inst
    set registers($inst) [input_registers $inst]
  }
}

# Each repair runs on the last routes, and the changed nets are routed again after legalization.
# Routing them during the repair, from unlegalized buffers, stopped on GRT-0183. The incremental routes
# take five congestion rounds, since the main route's thirty left the staging strip's overflow in place
# (global route 07).
estimate_parasitics -global_routing
repair_design -slew_margin $::env(DATA_SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt

# Setup repair here works on the worst third of the failing endpoints. All of them took over 20 minutes
# on routed database 05's global route, and the routed ECO repairs again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 30 -verbose

# MACRO CLOCK TRIM
# The chains in front of the SRAM clock buffers were sized on placement parasitics. Each macro's clock
# is measured against the middle of its input registers' early arrivals, and a chain stage is added
# where the macro is early or taken out where it is late.
set added 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  set moved 0
  foreach macro $macros {
    set middle [expr {([first_arrival $registers($macro)] + [last_arrival $registers($macro)]) / 2}]
    set lead [expr {$middle - [early_arrival [$macro findITerm clk]]}]
    if {$lead > $macro_lead + $lead_tolerance} {
      add_stage $macro $added
      incr added
      incr moved
    } elseif {$lead < $macro_lead - $lead_tolerance} {
      incr moved [remove_stage $macro]
    }
  }
  puts "Macro clock trim round $round: $moved changed"
  if {!$moved} break
}
foreach macro $macros {
  puts [format "Macro %s: clock %.1f ps, input registers from %.1f to %.1f ps" [$macro getName] \
    [early_arrival [$macro findITerm clk]] [first_arrival $registers($macro)] [last_arrival $registers($macro)]]
}

# HOLD
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
