# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with PLACED_ODB naming a placed database
# (default build/flow/results/asap7/prw/base/3_place.odb) and FLOW_CONFIG the flow settings.

set odb_file build/flow/results/asap7/prw/base/3_place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set odb_file $::env(PLACED_ODB)
}
set config_file flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
  set config_file $::env(FLOW_CONFIG)
}
set netlist_file [file join [file dirname $odb_file] 1_2_yosys.v]
read_db $odb_file

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.01} {
  fail "outline aspect ratio [format %.3f $aspect], expected 1.6"
} else {
  pass "outline [format %.1f [um [$die dx]]] x [format %.1f [um [$die dy]]] um, aspect [format %.3f $aspect]"
}

# Filler and decap cells, which fill the free core after routing, have no signal pin and are left out.
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

set macros {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || ([$master isCore] && ![physical_only $master])} {
    set used [expr {$used + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < 50.0 || $utilization > 60.0} {
  fail "utilization [format %.1f $utilization]%, expected 56% within 50 to 60"
} else {
  pass "utilization [format %.1f $utilization]% (cells, taps and macros over the core)"
}

# MACROS
# Payload slots 0 to 3 and edit-list banks 0 to 3 face east, every other macro faces west. The pins
# are on the master's x = 0 edge, so R0 puts them west and MY east.
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, expected 24"
}
set site_height [[lindex [$block getRows] 0] getSite]
set row_height [$site_height getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [expr {round(2.0 * $dbu)}]
set macro_failures $failures
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[regexp {g_slot\[([0-3])\]\.} $name]} {
    set expected MY
  } else {
    set expected R0
  }
  if {$orient ne $expected} {
    fail "$name is $orient, its pins must face its channel ($expected)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], expected fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the placement rows"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is outside the core"
  }
}
if {$failures == $macro_failures} {
  pass "[llength $macros] macros with pins facing their channels, on grid and rows, inside the core"
}

# KEEP-OUTS
# No row may reach into the 2 um halo of a macro.
set intrusions 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo &&
        [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      incr intrusions
      if {$intrusions <= 5} {
        fail "row [$row getName] reaches into the halo of [$inst getName]"
      }
    }
  }
}
if {$intrusions == 0} {
  pass "no row within 2 um of a macro"
}

# WRAPPER REGISTERS AT THE PIN EDGE
# Every register of an SRAM wrapper lies beside its macro's pin edge, at most 11 um out and level with
# the macro, so that its net stays under the 12 um that a frozen flop can drive within 100 ps at SS.
set reach [expr {round(11.0 * $dbu)}]
set wrapper_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*\.u_(payload|edit_list|staging|fifo_ram))\.} [$inst getName] -> prefix]} {
    dict lappend wrapper_registers $prefix $inst
  }
}
set strays 0
set checked 0
foreach inst $macros {
  set prefix [string range [$inst getName] 0 end-[string length .u_ram]]
  set box [$inst getBBox]
  if {![dict exists $wrapper_registers $prefix]} {
    fail "[$inst getName] has no wrapper registers"
    continue
  }
  foreach register [dict get $wrapper_registers $prefix] {
    incr checked
    set register_box [$register getBBox]
    if {[$inst getOrient] eq "MY"} {
      set gap [expr {[$register_box xMax] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$register_box xMin]}]
    }
    if {$gap < 0 || $gap > $reach || [$register_box yMin] < [$box yMin] - $halo || [$register_box yMax] > [$box yMax] + $halo} {
      incr strays
      if {$strays <= 5} {
        fail "[$register getName] is [format %.1f [um $gap]] um from the pin edge of [$inst getName]"
      }
    }
  }
}
if {$strays == 0} {
  pass "$checked wrapper registers within 11 um of their macros' pin edges"
} elseif {$strays > 5} {
  fail "[expr {$strays - 5}] more wrapper registers away from their pin edges"
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape xMin] <= [$die xMin]} { return west }
      if {[$shape xMax] >= [$die xMax]} { return east }
      if {[$shape yMin] <= [$die yMin]} { return south }
      if {[$shape yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    cmd_* - commit_* { set expected west }
    pb_* { set expected north }
    out_* { set expected east }
    default { set expected south }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "pin $name on the $side edge, expected $expected"
    }
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its edge"
}

# SCAN FLOPS
# Only the synchronizer flops, found by their source file in the synthesized netlist, stay plain.
set plain_flops {}
set netlist [open $netlist_file]
set source ""
while {[gets $netlist line] >= 0} {
  if {[regexp {\(\* src = "([^"]*)"} $line -> source]} {
    continue
  }
  if {[regexp {^\s+(DFF\w+)\s+\\?(\S+)\s+\($} $line -> cell name] && [regexp {(^|/)prw_(reset_)?sync\.sv:} $source]} {
    dict set plain_flops $name 1
  }
  set source ""
}
close $netlist
set scan_count 0
set plain_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDFH* $master]} {
    incr scan_count
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      fail "$name has no scan enable"
    }
  } elseif {[string match DFFHQx4* $master]} {
    fail "$name is $master, which has no scan twin"
  } elseif {[string match DFF* $master]} {
    if {[dict exists $plain_flops $name]} {
      incr plain_count
    } else {
      fail "$name is a plain $master outside a synchronizer"
    }
  }
}
if {$scan_count == 0} {
  fail "no SDFH scan flops"
} else {
  pass "$scan_count SDFH scan flops, $plain_count synchronizer flops plain"
}

# SCAN CHAINS
# Chains are traced from scan_in[k] through SI and QN to scan_out[k], across the buffers that placement
# adds. A flop's clock is traced back through buffers and clock gates to its port.
set clock_ports {}
proc clock_port {net} {
  global clock_ports
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  dict set clock_ports $net ""
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set port [clock_port [[$driver findITerm A] getNet]]
    }
  }
  dict set clock_ports $net $port
  return $port
}
proc scan_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

set chain_failures $failures
set chained {}
set core_lengths {}
for {set k 0} {$k < 16} {incr k} {
  set expected_clock [expr {$k == 15 ? "ring_clk" : "core_clk"}]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "no net on scan_in\[$k\]"
    continue
  }
  set net [$scan_in getNet]
  set where "scan_in\[$k\]"
  set length 0
  set clocks {}
  set broken 1
  while {1} {
    set sinks [scan_sinks $net]
    set sink [lindex $sinks 0]
    if {[llength $sinks] == 1 && $sink eq "scan_out\[$k\]"} {
      set broken 0
      break
    }
    if {[llength $sinks] != 1} {
      fail "chain $k: $where drives [llength $sinks] scan inputs or ports, expected one"
      break
    }
    if {[string match scan_out* $sink]} {
      fail "chain $k: $where drives $sink"
      break
    }
    set flop $sink
    if {[dict exists $chained $flop]} {
      fail "chain $k: [$flop getName] is already in chain [dict get $chained $flop]"
      break
    }
    dict set chained $flop $k
    incr length
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
    set where "flop $length ([$flop getName])"
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $k: [$flop getName] has no QN net"
      break
    }
  }
  if {!$broken && [dict keys $clocks] ne [list $expected_clock]} {
    fail "chain $k: clocks $clocks, expected $expected_clock only"
  }
  if {$k < 15} {
    lappend core_lengths $length
  } else {
    set ring_length $length
  }
}
if {[dict size $chained] != $scan_count} {
  fail "[dict size $chained] of $scan_count scan flops are in chains"
}
if {[llength $core_lengths] == 15} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {100 * ($longest - $shortest) > $shortest} {
    fail "core chains of $shortest to $longest flops, more than 1% apart"
  }
}
if {$failures == $chain_failures} {
  pass "16 scan chains, 0 to 14 on core_clk with $shortest to $longest flops, 15 on ring_clk with $ring_length"
}

# LAYERS
set config [read [open $config_file]]
if {![regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $config] || ![regexp {MIN_ROUTING_LAYER\s*=\s*M[12]\s} $config]} {
  fail "signal routing must be set to M1 to M7 in $config_file"
} else {
  pass "signal routing M1 to M7"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer in {M8 M9}} {
        fail "pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
  foreach inst $macros {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      fail "[$inst getName] $net_name is not on the grid net"
    }
  }
  pass "$net_name on layers [lsort [dict keys $layers]]"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
