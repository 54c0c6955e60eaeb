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
