# INPUTS
set a0_odb $::env(A0_ODB)
set spef_dir $::env(SPEF_DIR)
set sdc_file $::env(B0_SDC)
set results $::env(B0_RESULTS)
set reports $::env(B0_REPORTS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach file [list $a0_odb $spef_dir/SS.spef $spef_dir/FF.spef $sdc_file] {
  if {![file readable $file]} {
    error "b0_eco: missing input $file"
  }
}
file mkdir $results $reports
suppress_message STA 1212
suppress_message STA 1111

source [file dirname [info script]]/eco_libs.tcl

# DATABASE AND PARASITICS
# Untouched nets keep sign-off's extraction, and the nets that repair splits or adds are estimated from
# the placement. The estimate must come first, so that the estimator knows every net, and fill must go
# before it (EST-0104 otherwise). Without the estimate a split net kept its whole extracted tree, and
# the first run left 1,306 slew violations that repair_design did not see. The global-route source fails
# here instead (RSZ-0074 on u_intake.bank_bus_next[15]), since the stored guides do not reach every pin.
read_db $a0_odb
set block [ord::get_db_block]
remove_fillers
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_spef -corner SS $spef_dir/SS.spef
read_spef -corner FF $spef_dir/FF.spef

# The SDC is read as the flow reads it, with MODE unset: test_mode is tied low and scan_en is left free,
# so that one timing graph holds the functional paths and the scan shift paths together. A second read
# with MODE set to shift, over the first, timed shift wrongly (setup at -8 ns), and OpenSTA's scenes
# found no paths on this database.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A0 SNAPSHOT
set start_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [$master getName] [$inst getLocation]]
}
puts "A0 cells without fill: [dict size $start_cells]"

proc report_figures {label} {
  set hold [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  set file $::reports/slew_$label.rpt
  report_check_types -max_slew -violators -format end > $file
  set violators 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {\(VIOLATED\)} $line]} { incr violators }
  }
  close $stream
  puts [format "B0 %s: hold WNS %.1f ps, setup WNS %.1f ps, %d slew violators" \
    $label [sta::time_sta_ui $hold] [sta::time_sta_ui $setup] $violators]
}

report_figures a0

# FROZEN CELLS
# The tree is traced from each clock port through buffers, inverters and clock gates down to the
# registers and macros. Its nets are dont_touch. The cells themselves are not: the database then refuses
# to rewire their data pins, which hold repair needs at every flip-flop. Registers can't be resized
# because every register cell is dont_use, and a check after repair holds tree cells, registers and
# macros to A0's masters.
proc is_register {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL)} [$master getName]]}
}
set frozen {}
set clock_nets {}
set pending {}
foreach port {core_clk ring_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register [$inst getMaster]]} continue
    dict set frozen [$inst getName] [[$inst getMaster] getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set tree_cells [dict size $frozen]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
  }
}
puts "frozen: $tree_cells tree cells, [expr {[dict size $frozen] - $tree_cells}] registers and macros, [dict size $clock_nets] clock nets"

# CELLS FOR REPAIR
# The flow's list and every register cell, with the LVT delay cells freed for hold.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* ASYNC_DFF* DLL* DHL* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# REPAIR
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FLOW_SCRIPTS)/fastroute.tcl

# The resizer skips a net that case analysis holds constant, so test_mode is freed for the slew repair,
# as in A0's repair on the global route. ECO 04 left its inverter's net at 354 ps at SS. A slew margin
# of 10% took 5,039 cells on database 16, against 3,000 for the whole ECO, so none is kept here.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
report_figures slew

# Setup is repaired ahead of hold, with 20 ps kept for the new route, and only on the worst path of
# each round. Repair over every failing endpoint took 950 cells in its first 1,560 rounds on database 16
# while the worst slack stayed near -30 ps, and the slew repair had already taken 1,731 of the 3,000.
# Buffers that A0 placed stay, since each removed cell would count against the cap.
repair_timing -setup -setup_margin 20 -repair_tns 0 -skip_buffer_removal -verbose
est::set_parasitics_src placement
report_figures setup

# The 2 ps margin is for the new nets, which are timed on the placement estimate until they are routed.
# Hold repair first keeps setup. Only the endpoints that it leaves are then repaired at the cost of
# setup, because hold is the escape that B0 exists for. On ECO 06 a single pass that allowed setup
# violations lost 112 ps of setup.
repair_timing -hold -hold_margin 2 -verbose
est::set_parasitics_src placement
report_figures hold
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 2 -allow_setup_violations -verbose
  est::set_parasitics_src placement
  report_figures hold_forced
}

# repair_timing switches the estimate to the global router on a routed block, where repair_design then
# fails as above, so the placement estimate is set again after it.
est::set_parasitics_src placement
repair_design -verbose
report_figures final

# FROZEN CHECK
set broken 0
dict for {name master} $frozen {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    puts "frozen cell changed: $name"
    incr broken
  }
}
if {$broken} {
  error "b0_eco: $broken frozen cells changed"
}

# PLACEMENT
# Only new and resized cells may move: every other cell is locked around the legalizer.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# WIRES OF TOUCHED NETS
set touched {}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "touched nets: [dict size $touched]"

# On a routed block global_route routes only the nets without wires, against the wires that stay.
# The incremental route (-start_incremental, -end_incremental) was still maze routing after 25 minutes
# on the same change, and this takes about 2 minutes. Ten congestion rounds are allowed, and the
# detailed router clears any overflow left.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_eco.rpt
write_db $results/5_1_grt.odb
