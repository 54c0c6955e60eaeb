# INPUTS
set a0_odb $::env(A0_ODB)
set results $::env(B0_RESULTS)
set reports $::env(B0_REPORTS)
set sdc_file $::env(B0_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach file [list $a0_odb $results/5_2_route.odb $sdc_file] {
  if {![file readable $file]} {
    error "b0_swap: missing input $file"
  }
}
suppress_message STA 1212
suppress_message STA 1111

source [file dirname [info script]]/eco_libs.tcl
source [file dirname [info script]]/a0_cells.tcl
set start_cells [a0_cells $a0_odb]

# DATABASE AND PARASITICS
# The routed block is extracted as sign-off extracts it, with the platform's via resistances, which the
# technology LEF leaves out. One rule set serves both corners.
read_db $results/5_2_route.odb
set block [ord::get_db_block]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef -corner SS $results/5_2_route.spef
read_spef -corner FF $results/5_2_route.spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc report_figures {label} {
  set file $::reports/swap_slew_$label.rpt
  report_check_types -max_slew -violators -format end > $file
  set violators 0
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {\(VIOLATED\)} $line]} { incr violators }
  }
  close $stream
  puts [format "B0 swap %s: hold WNS %.1f ps, setup WNS %.1f ps, %d slew violators" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] $violators]
}

report_figures routed

# CANDIDATES
# An LVT gate and its SLVT twin share every shape but the threshold implant, so a swap needs no new
# wire. The clock tree, registers and clock gates keep their cells, as does every cell on a clock net.
proc swap_target {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DLL|DHL|ICG)} [$master getName]]} {
    return NULL
  }
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} target]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster $target]
}

# Each output pin with its instance, read once. A swap changes no pin.
set outputs {}
foreach inst [$block getInsts] {
  if {[swap_target $inst] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $inst
    }
  }
}
puts "swap candidates: [expr {[llength $outputs] / 2}] output pins"

# CAP
# The ECO may add or resize 3,000 cells, and 50 are kept in hand. A cell counts once however often it
# is swapped.
set cap 2950
proc is_changed {inst} {
  set name [$inst getName]
  expr {![dict exists $::start_cells $name] || [lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]}
}
proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [expr {min($slack, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max])}]
    }
  }
  return $slack
}
set changed 0
set reverts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![is_changed $inst]} continue
  incr changed
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} base] \
      && $base eq [lindex [dict get $start_cells $name] 0]} {
    lappend reverts $inst
  }
}
puts "B0 swap: $changed cells added or resized before the swap, [llength $reverts] of them only to SLVT"

# VT CHANGES OF THE REPAIR
# A cell that the repair before the route only swapped to SLVT can take A0's cell back without a new
# wire. The repair swaps freely, so while the ECO is over its cap less 300, kept for the swaps below,
# the swapped cells whose routed paths keep the most setup slack go back first, at most 200 a round,
# and only with 30 ps of slack until no such cell is left.
set keep [expr {$cap - 300}]
set floor 30.0
set reverted {}
for {set round 1} {$changed > $keep && $round <= 40} {incr round} {
  set ranked {}
  foreach inst $reverts {
    if {![dict exists $reverted [$inst getName]]} {
      lappend ranked [list [output_slack $inst] $inst]
    }
  }
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack inst
    if {$count >= min(200, $changed - $keep) || $slack < $floor} break
    dict set reverted [$inst getName] 1
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start_cells [$inst getName]] 0]]
    incr count
  }
  set changed [expr {$changed - $count}]
  puts [format "revert round %d: %d cells back to A0's cell, %d changed, setup WNS %.1f ps" $round $count $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {!$count} {
    if {$floor < -1e6 || ![llength $ranked]} break
    set floor -1e30
  }
}

# SETUP
# Each round swaps the cells whose worst path lies within 10 ps of the worst slack, so that the worst
# paths go first and no cell is swapped for a path that others mend. Once the worst path has nothing
# left to swap, the window opens to every path under the margin. A cell is swapped only while its
# worst hold path keeps 15 ps, since the swap makes its own path faster at FF too. The 10 ps setup
# margin covers the difference between this extraction and sign-off's timing.
set setup_margin 10.0
set hold_guard 15.0
set swapped {}
set window 10.0
for {set round 1} {$round <= 40} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $setup_margin} break
  set threshold [expr {min($worst + $window, $setup_margin)}]
  set count 0
  foreach {pin inst} $outputs {
    if {[dict exists $swapped [$inst getName]] || [dict exists $reverted [$inst getName]]} continue
    set setup [get_property $pin slack_max]
    if {$setup >= $threshold} continue
    set hold [get_property $pin slack_min]
    if {$hold < $hold_guard} continue
    if {![is_changed $inst]} {
      if {$changed >= $cap} break
      incr changed
    }
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster [swap_target $inst]
    incr count
  }
  puts [format "swap round %d: setup WNS %.1f ps, %d cells swapped below %.1f ps" $round $worst $count $threshold]
  if {!$count} {
    if {$threshold >= $setup_margin} break
    set window [expr {$setup_margin - $worst}]
  }
}

# SLEW
# A pin over the limit gets a stronger driver where the driver has its SLVT twin. Ports have no driver
# here and are skipped.
set file $reports/swap_slew_violators.rpt
report_check_types -max_slew -violators -format end > $file
set stream [open $file]
set lines [split [read $stream] \n]
close $stream
set count 0
foreach line $lines {
  if {![regexp {\(VIOLATED\)} $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $swapped [$inst getName]] || [dict exists $reverted [$inst getName]]} continue
    set target [swap_target $inst]
    if {$target eq "NULL"} continue
    set hold [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$hold < $hold_guard} continue
    if {![is_changed $inst]} {
      if {$changed >= $cap} break
      incr changed
    }
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    $inst swapMaster $target
    incr count
  }
}
puts "slew: $count drivers swapped"
report_figures swapped

# HOLD CHECK
# A swap that leaves a hold miss at its own output is undone.
set undone 0
dict for {name master} $swapped {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set hold [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_min]
    if {$hold < 0} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      dict unset swapped $name
      if {![is_changed $inst]} {
        incr changed -1
      }
      incr undone
      break
    }
  }
}
puts "B0 swap: [dict size $reverted] cells back to A0's cell, [dict size $swapped] swapped to SLVT, $undone undone for hold, $changed cells added or resized"
report_figures final
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/swap_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/swap_setup.rpt

# OUTPUT
# The extraction re-encodes the wires of the block that it reads, and a GDS streamed from that block
# lost 11 short M2 segments and broke the V1 enclosure rule at 54,252 markers of the kit's deck. The
# cells are therefore changed in a fresh copy of the routed database, which is written instead.
set routed [odb::dbDatabase_create]
odb::read_db $routed $results/5_2_route.odb
set copied 0
foreach inst [[[$routed getChip] getBlock] getInsts] {
  set master [[[$block findInst [$inst getName]] getMaster] getName]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$routed findMaster $master]
    incr copied
  }
}
puts "B0 swap: $copied cells changed in the routed database"
odb::write_db $routed $results/5_3_swap.odb
