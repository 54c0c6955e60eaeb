proc early_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
}

# the clock pins of the flops whose outputs reach the macro inputs through buffers or inverters
proc input_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    for {set depth 0} {$depth < 4} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} break
      set inst [[$net getFirstOutput] getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] [$inst findITerm CLK]
        break
      }
      set iterm [$inst findITerm A]
      if {$iterm eq "NULL"} break
    }
  }
  return [dict values $registers]
}

proc first_arrival {pins} {
  set first 1e9
  foreach pin $pins {
    set first [expr {min($first, [early_arrival $pin])}]
  }
  return $first
}

# Rebuilds the chain in front of a buffer input: count stages from the tap net, spaced on the way.
proc build_chain {buffer_input tap count old_pads} {
  set block [ord::get_db_block]
  foreach pad $old_pads {
    set net [[$pad findITerm Y] getNet]
    delete_instance [$pad getName]
    odb::dbNet_destroy $net
  }
  if {[$buffer_input getNet] ne "NULL"} {
    $buffer_input disconnect
  }
  lassign $tap net tap_x tap_y
  lassign [$buffer_input getAvgXY] found end_x end_y
  set pads {}
  for {set index 0} {$index < $count} {incr index} {
    set name [[$buffer_input getInst] getName]_pad$index
    set x [expr {$tap_x + ($end_x - $tap_x) * $index / $count}]
    set y [expr {$tap_y + ($end_y - $tap_y) * $index / $count}]
    make_instance $name BUFx8_ASAP7_75t_L
    place_inst -name $name -status PLACED -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set pad [$block findInst $name]
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
    lappend pads $pad
  }
  $buffer_input connect $net
  return $pads
}

proc tap_distance {tap iterm} {
  lassign $tap net tap_x tap_y
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
}

# One stage at the tap, so that a tap net shared by several macros sees small loads only, and one for
# every pad_spacing beyond the first 25 um.
proc minimum_pads {tap iterm spacing} {
  return [expr {max(1, int(ceil(([tap_distance $tap $iterm] - 25) / $spacing)))}]
}
