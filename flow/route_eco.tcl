source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTION
# Each corner reads the extracted file by name, since one read for both left fast-corner hold off. Nets
# that the repair adds take the placement estimate.
proc extract_and_report {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_and_report

# SNAPSHOT
# Cells are compared with this after the repair, so that only new and resized ones are legalized and
# only their nets are routed again.
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK WIRES
# Routed database 06 had 146 ps of slew at five leaf-buffer inputs 45 um from their trunk driver, on
# M2 to M4. A buffer halfway along, driving only the late loads, splits each such wire before data
# repair sees the new arrivals.
source $::env(FLOW_SCRIPTS)/clock_split.tcl
set split_nets [split_slow_clock_nets 75.0 "route eco"]
if {$split_nets} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}

# REPAIR
# Data nets are repaired to 100 ps at SS and hold to 10 ps beyond A0's own limits, so that the B0 ECO,
# with its 100 ps limit and 10 ps of hold uncertainty on the frozen flops and macros, fits its cap.
# Pin swaps, clones and buffer removal are left out, because they change the loads of a net whose
# cells do not change, and only the nets of changed cells are routed again.
repair_design -slew_margin $::env(DATA_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# LEGALIZATION
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "route eco: [llength $changed] cells added or resized"

# The nets of every added, resized or moved cell are routed again.
set moved 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] eq [$inst getLocation] &&
      [lindex $before($name) 0] eq [[$inst getMaster] getName]} continue
  if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
puts "route eco: $moved cells moved, [dict size $nets] nets to route again"

source $::env(FLOW_SCRIPTS)/fastroute.tcl

# On a routed block global_route routes only the nets without wires, around the wires that stay. The
# incremental route was still maze routing after 25 minutes on a change of this size in the B0 ECO.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_grt.odb
