# SRAM INPUT REGISTERS
# Every register of an SRAM wrapper is placed at its macro's pin edge, level with the pin that it
# drives, and locked through global placement, so that the placer pulls the logic in front of it
# toward the macro. Left to the placer, the staging write-data registers ended on the far side of the
# macro column (475 ps of slew at wd_in in routed database 05). The pre-resize hook frees them again.
set block [ord::get_db_block]
set strip_columns 4
set halo [ord::microns_to_dbu 2.0]   ;# rows stop this far from a macro (MACRO_ROWS_HALO_X)

proc wrapper_drivers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 2} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  set drivers {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend drivers {*}[wrapper_drivers $input [expr {$depth + 1}]]
    }
  }
  return $drivers
}

# Rows of the strip, each with the intervals that fixed cells (taps, macros) already take.
proc strip_rows {x_low x_high y_low y_high} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
    lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax]]
  }
  set taken $::strap_boxes
  foreach inst $::fixed_cells {
    set box [$inst getBBox]
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
    lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set result {}
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row y_min y_max orient row_low row_high
    set used [list [list -1 $row_low] [list $row_high [expr {$row_high + 1}]]]
    foreach box $taken {
      lassign $box bx_min bx_max by_min by_max
      if {$by_max > $y_min && $by_min < $y_max} {
        lappend used [list $bx_min $bx_max]
      }
    }
    lappend result [list $y_min $y_max $used $orient]
  }
  return $result
}

# POWER STRAP KEEP-OUTS
# Each core M5 strap drops a via stack to every rail that it crosses, with landings on M3 and M4. A
# column of wrapper registers under a strap pair left their pins between those landings, and the router
# kept six to eleven markers there through sixteen passes (detailed routes 06 and 08). No wrapper
# register stands under an M5 strap or within one M3 track of it.
set strap_margin [ord::microns_to_dbu 0.144]
set ::strap_boxes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend ::strap_boxes [list [expr {[$wire xMin] - $strap_margin}] [expr {[$wire xMax] + $strap_margin}] \
        [$wire yMin] [$wire yMax]]
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]

# Register columns that fit on the site grid between the straps of a strip.
proc strip_columns {edge direction width column_width straps} {
  upvar 1 core_x core_x site_width site_width
  set x_low [expr {min($edge, $edge + $direction * $width)}]
  set x_high [expr {max($edge, $edge + $direction * $width)}]
  set cuts [list [list $x_low $x_low]]
  foreach box $straps {
    lassign $box bx_min bx_max
    if {$bx_max <= $x_low || $bx_min >= $x_high} continue
    lappend cuts [list $bx_min $bx_max]
  }
  lappend cuts [list $x_high $x_high]
  set columns 0
  set free_low $x_low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    set first [expr {$core_x + (($free_low - $core_x + $site_width - 1) / $site_width) * $site_width}]
    if {$cut_low > $first} {
      incr columns [expr {($cut_low - $first) / $column_width}]
    }
    set free_low [expr {max($free_low, $cut_high)}]
  }
  return $columns
}

set ::fixed_cells {}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
    lappend ::fixed_cells $inst
  } elseif {[[$inst getMaster] isSequential]} {
    dict set registers [$inst getName] $inst
  }
}
set placed 0
set strip_widths {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set prefix [string range [$macro getName] 0 end-[string length u_ram]]
  set box [$macro getBBox]

  # the pins face west in R0 and east in MY
  if {[$macro getOrient] eq "MY"} {
    set edge [expr {[$box xMax] + $halo}]
    set direction 1
  } else {
    set edge [expr {[$box xMin] - $halo}]
    set direction -1
  }
  # target height of each register: the pin that it drives
  set targets {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach register [wrapper_drivers $iterm 0] {
      if {[string first $prefix [$register getName]] == 0 && ![dict exists $targets $register]} {
        dict set targets $register $pin_y
      }
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name inst} $registers {
    if {[string first $prefix $name] == 0 && ![dict exists $targets $inst]} {
      dict set targets $inst $middle
    }
  }

  # The strip holds four register columns clear of the straps. At a fixed 6 um, a strap pair that
  # crossed a staging strip left three, and the registers spread over more rows in front of the
  # staging column, where database 09 kept 439 router markers.
  set column_width 0
  foreach register [dict keys $targets] {
    set column_width [expr {max($column_width, [[$register getMaster] getWidth])}]
  }
  set y_low [expr {[$box yMin] - 2 * $halo}]
  set y_high [expr {[$box yMax] + 2 * $halo}]
  set strip_width [expr {$strip_columns * $column_width}]
  set strip_limit [expr {2 * $strip_columns * $column_width}]
  set straps {}
  foreach strap $::strap_boxes {
    lassign $strap bx_min bx_max by_min by_max
    if {$by_max > $y_low && $by_min < $y_high && $bx_max > $edge - $strip_limit && $bx_min < $edge + $strip_limit} {
      lappend straps $strap
    }
  }
  while {[strip_columns $edge $direction $strip_width $column_width $straps] < $strip_columns
         && $strip_width < $strip_limit} {
    incr strip_width $site_width
  }
  set x_low [expr {min($edge, $edge + $direction * $strip_width)}]
  set x_high [expr {max($edge, $edge + $direction * $strip_width)}]
  lappend strip_widths [ord::dbu_to_microns $strip_width]

  # nearest free slot to the pin edge, in the register's row or the rows next to it
  set rows [strip_rows $x_low $x_high [expr {[$box yMin] - 2 * $halo}] [expr {[$box yMax] + 2 * $halo}]]
  set full_rows {}   ;# row index to the narrowest register that found no slot there
  set order {}
  dict for {register y} $targets {
    lappend order [list $register $y]
  }
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry register y
    set width [[$register getMaster] getWidth]
    set candidates {}
    for {set row_index 0} {$row_index < [llength $rows]} {incr row_index} {
      lassign [lindex $rows $row_index] y_min y_max
      lappend candidates [list [expr {abs(($y_min + $y_max) / 2 - $y)}] $row_index]
    }
    # rows nearest the target first, the lower of two at equal distance
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance row_index
      if {[dict exists $full_rows $row_index] && $width >= [dict get $full_rows $row_index]} continue
      lassign [lindex $rows $row_index] y_min y_max used
      # walk away from the edge one site at a time past every taken interval
      if {$direction > 0} {
        set x [expr {$core_x + (($x_low - $core_x + $site_width - 1) / $site_width) * $site_width}]
      } else {
        set x [expr {$core_x + (($x_high - $width - $core_x) / $site_width) * $site_width}]
      }
      while {$x >= $x_low && $x + $width <= $x_high} {
        set clash 0
        foreach interval $used {
          lassign $interval used_low used_high
          if {$x < $used_high && $x + $width > $used_low} {
            set clash 1
            if {$direction > 0} {
              set x [expr {$core_x + (($used_high - $core_x + $site_width - 1) / $site_width) * $site_width}]
            } else {
              set x [expr {$core_x + (($used_low - $width - $core_x) / $site_width) * $site_width}]
            }
            break
          }
        }
        if {!$clash} break
      }
      if {$x >= $x_low && $x + $width <= $x_high} {
        set best [list $distance $row_index $x]
        break
      }
      dict set full_rows $row_index $width
    }
    if {$best eq ""} {
      utl::warn FLW 730 "place wrappers: no slot for [$register getName] within the strip"
      continue
    }
    lassign $best distance row_index x
    lassign [lindex $rows $row_index] y_min y_max used orient
    $register setOrient $orient
    $register setLocation $x $y_min
    $register setPlacementStatus LOCKED
    lappend used [list $x [expr {$x + $width}]]
    lset rows $row_index [list $y_min $y_max $used $orient]
    incr placed
  }
}
puts "place wrappers: $placed registers fixed at their macro pin edges, clear of [llength $::strap_boxes] M5 straps"
puts "place wrappers: strips [tcl::mathfunc::min {*}$strip_widths] to [tcl::mathfunc::max {*}$strip_widths] um wide"

# RESET SYNCHRONIZERS
# The core reset synchronizer's output gates the handshake outputs on three edges. Left to the placer
# it sat near the south-west corner, over 400 um of wire from pb_rsp_credit, which then missed its
# output budget by 50 ps on database 09. Its stages are fixed at the middle of the gated ports instead,
# which also lengthens the raw reset's path into the first stage, 25 ps short of hold in shift there.
set port_x {}
set port_y {}
foreach name {cmd_ready commit_ready pb_req_valid pb_rsp_credit out_valid} {
  set port_box [[$block findBTerm $name] getBBox]
  lappend port_x [$port_box xMin]
  lappend port_y [$port_box yMin]
}
set target_x [expr {([tcl::mathfunc::min {*}$port_x] + [tcl::mathfunc::max {*}$port_x]) / 2}]
set target_y [expr {([tcl::mathfunc::min {*}$port_y] + [tcl::mathfunc::max {*}$port_y]) / 2}]
set stages {}
dict for {name inst} $registers {
  if {[string match "u_core_reset_sync.*" $name]} {
    lappend stages $inst
  }
}
if {[llength $stages] != 2} {
  utl::error FLW 731 "place wrappers: found [llength $stages] core reset synchronizer stages, expected 2"
}
set width 0
foreach inst $stages {
  incr width [[$inst getMaster] getWidth]
}
set search [ord::microns_to_dbu 10.0]
set best {}
foreach row [strip_rows [expr {$target_x - $search}] [expr {$target_x + $search}] \
               [expr {$target_y - $search}] [expr {$target_y + $search}]] {
  lassign $row y_min y_max used orient
  for {set step 0} {$step < $search / $site_width} {incr step} {
    foreach side {1 -1} {
      set x [expr {$core_x + (($target_x - $core_x) / $site_width + $side * $step) * $site_width}]
      set clash 0
      foreach interval $used {
        lassign $interval used_low used_high
        if {$x < $used_high && $x + $width > $used_low} {
          set clash 1
        }
      }
      set distance [expr {abs($y_min - $target_y) + abs($x - $target_x)}]
      if {!$clash && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $x $y_min $orient]
      }
    }
  }
}
if {$best eq ""} {
  utl::error FLW 732 "place wrappers: no free row for the core reset synchronizer"
}
lassign $best distance x y orient
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages] {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr x [[$inst getMaster] getWidth]
}
puts "place wrappers: core reset synchronizer at [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $y] um"
