set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK PORT BUFFERS
# The SDC drives each clock port from a BUFx4, and the tree starts with a long wire from the pin to
# its root buffers. A buffer at the pin takes that wire.
set core [$block getCoreArea]
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clkbuf_port_$port
}

# LONG CLOCK WIRES
# The tree builder moves branch buffers off the macro columns, and some of its nets then run 100 um or
# more to their loads, with over 100 ps of slew at SS. Repeaters every 60 um keep the estimated tree
# under 65 ps at SS, which leaves room for the routed wires under the 80 ps limit.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# MACRO CLOCKS
# Each SRAM takes its clock through a buffer at its pin, from the clock path of its earliest input
# register, where the clock arrives 50 ps before its input registers at the fast corner. The skew covers
# the macro's input hold, which would otherwise take a delay cell on each of its inputs, and the shared
# path keeps the pessimism removal. That point is mostly two or three levels up the tree and far from
# the macro, so a chain of BUFx8 stages, the first at the tap and the rest evenly spaced, runs from the
# tap to the buffer and makes up the rest of the delay.
set macro_lead 50
set lead_tolerance 8
set stage_delay 20       ;# ps, the macro buffer driving the 25 fF clock pin
set pad_delay 12         ;# ps, one BUFx8 stage at FF
set pad_spacing 50       ;# um
set tap_wire_delay 0.15  ;# ps per um of chain wire

source $::env(FLOW_SCRIPTS)/macro_clock_procs.tcl

# The free-running part of a clock path, upward from a register clock pin: each net with the place
# where the path leaves it, nearest the register first.
proc clock_path {iterm} {
  set path {}
  while {[$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set path {}
      set iterm [$driver findITerm CLK]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend path [list [$iterm getNet] $x $y]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $path
}

proc tap_arrival {tap} {
  return [early_arrival [[lindex $tap 0] getFirstOutput]]
}

# The buffer of every macro stands 3 um outside it, level with the clock pin. The first tap is the
# lowest point of the earliest input register's path that is early enough with the stages its
# distance needs.
report_worst_slack -max
set macros {}
foreach macro [$block getInsts] {
  if {![string match fakeram7_* [[$macro getMaster] getName]]} continue
  if {[[$macro findITerm clk] getNet] ne "NULL"} continue
  set buffer clkbuf_macro_[llength $macros]
  lappend macros $macro
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu 3]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - $gap}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  make_instance $buffer BUFx12f_ASAP7_75t_L
  place_inst -name $buffer -status PLACED -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $pin_y]]
  set buffer_net [odb::dbNet_create $block ${buffer}_clk]
  $buffer_net setSigType CLOCK
  [[$block findInst $buffer] findITerm Y] connect $buffer_net
  [$macro findITerm clk] connect $buffer_net
  set buffer_input($macro) [[$block findInst $buffer] findITerm A]

  set registers($macro) [input_registers $macro]
  set earliest [lindex $registers($macro) 0]
  foreach pin $registers($macro) {
    if {[early_arrival $pin] < [early_arrival $earliest]} {
      set earliest $pin
    }
  }
  set taps($macro) [clock_path $earliest]
  set target [expr {[early_arrival $earliest] - $macro_lead - $stage_delay}]
  set level($macro) [expr {[llength $taps($macro)] - 1}]
  for {set index 0} {$index < [llength $taps($macro)]} {incr index} {
    set tap [lindex $taps($macro) $index]
    set distance [tap_distance $tap $buffer_input($macro)]
    set count [expr {round(($target - [tap_arrival $tap] - $tap_wire_delay * $distance) / $pad_delay)}]
    if {$count >= [minimum_pads $tap $buffer_input($macro) $pad_spacing]} {
      set level($macro) $index
      break
    }
  }
  set tap [lindex $taps($macro) $level($macro)]
  set count [expr {max($count, [minimum_pads $tap $buffer_input($macro) $pad_spacing])}]
  set pads($macro) [build_chain $buffer_input($macro) $tap $count {}]
}

# A macro clocked too early gets another stage. One clocked too late loses a stage, or moves one net
# up its register's path. Macros on one net move each other, so every round checks them all.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set moved 0
  foreach macro $macros {
    set target [expr {[first_arrival $registers($macro)] - $macro_lead}]
    set clock [early_arrival [$macro findITerm clk]]
    set tap [lindex $taps($macro) $level($macro)]
    set count [llength $pads($macro)]
    if {$clock < $target - $lead_tolerance} {
      incr count
    } elseif {$clock > $target + $lead_tolerance} {
      if {$count > [minimum_pads $tap $buffer_input($macro) $pad_spacing]} {
        incr count -1
      } elseif {$level($macro) < [llength $taps($macro)] - 1} {
        incr level($macro)
        set tap [lindex $taps($macro) $level($macro)]
        set count [minimum_pads $tap $buffer_input($macro) $pad_spacing]
      } else {
        continue
      }
    } else {
      continue
    }
    set pads($macro) [build_chain $buffer_input($macro) $tap $count $pads($macro)]
    incr moved
  }
  puts "Macro clock round $round: $moved moved"
  if {!$moved} break
}
estimate_parasitics -placement
report_worst_slack -max

foreach macro $macros {
  puts [format "Macro %s: clock %.1f ps, input registers from %.1f ps, %d stages from %s" \
    [$macro getName] [early_arrival [$macro findITerm clk]] [first_arrival $registers($macro)] \
    [llength $pads($macro)] [[lindex $taps($macro) $level($macro) 0] getName]]
}

# PORT DELAYS ON THE BUILT TREE
# The SDC is read again once the tree exists, so that port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PRW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

# TRUNK RULE
# Every clock net that drives only buffers and clock gates is routed at double spacing. A wire of
# double width cannot meet its vias with rectangles only on these layers, and 94% of the rectangle-only
# markers of detailed route 02 lay on such nets.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set rule [$tech findLayer $layer]
  lappend widths $layer [ord::dbu_to_microns [$rule getWidth]]
  lappend spacings $layer [expr {2 * [ord::dbu_to_microns [$rule getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} { set trunk 0 }
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set trunk 0 }
  }
  if {$trunk} { assign_ndr -ndr clock_trunk -net [$net getName] }
}
