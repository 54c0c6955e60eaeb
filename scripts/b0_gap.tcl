set part ""
if {[info exists ::env(B0_PART)]} {
  set part $::env(B0_PART)
}
set out_file build/checks/b0/$part.tsv
if {[info exists ::env(B0_OUT)]} {
  set out_file $::env(B0_OUT)
}
set hold_uncertainty 10
if {[info exists ::env(B0_HOLD_UNCERTAINTY_PS)]} {
  set hold_uncertainty $::env(B0_HOLD_UNCERTAINTY_PS)
}
# An endpoint costs B0 a delay cell only where it fails with B0's uncertainty. A threshold of 10 ps on
# top of that counted 7,166 endpoints on routed database 12, where 101 fail and B0's repair added 138.
set hold_threshold 0
if {[info exists ::env(B0_HOLD_SLACK_PS)]} {
  set hold_threshold $::env(B0_HOLD_SLACK_PS)
}
set slew_limit 100
if {[info exists ::env(B0_SLEW_PS)]} {
  set slew_limit $::env(B0_SLEW_PS)
}

proc verdict {result} {
  global part
  puts "B0-PART $part $result"
  exit [expr {$result ne "DONE"}]
}

if {$part ni {hold slew}} {
  puts "unknown part $part"
  verdict FAIL
}
source [file join [file dirname [info script]] load_corner.tcl]

proc group_of {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return [get_full_name [$pin instance]]
  }
  return flops
}

set out [open $out_file w]

# HOLD ENDPOINTS
# B0 holds every clock to 10 ps of hold uncertainty, where A0 has 5.
if {$part eq "hold"} {
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $hold_threshold]
  foreach end $ends {
    set pin [$end pin]
    puts $out [join [list hold $::MODE [group_of $pin] [get_full_name $pin] [format %.2f [expr {[$end slack] * 1e12}]]] \t]
  }
  puts "hold endpoints under $hold_threshold ps with $hold_uncertainty ps of uncertainty: [llength $ends]"
}

# DATA NET SLEW
# A net is over the limit where its driver or any load is. Each net is grouped by the macro that it
# drives, if any.
if {$part eq "slew"} {
  set limit [expr {$slew_limit * 1e-12}]
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew $edge max])}]
      }
    }
    if {$slew <= $limit} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    if {![info exists worst($name)] || $slew > [lindex $worst($name) 0]} {
      set worst($name) [list $slew $net]
    }
  }
  foreach name [array names worst] {
    lassign $worst($name) slew net
    set group flops
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[group_of $load] ni {flops ports}} {
        set group [group_of $load]
      }
    }
    puts $out [join [list slew $::MODE $group $name [format %.2f [expr {$slew * 1e12}]]] \t]
  }
  puts "data nets over $slew_limit ps: [array size worst]"
}

close $out
verdict DONE
