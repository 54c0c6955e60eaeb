source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# ROUTER MARKERS AT POWER VIA STACKS
# Detailed route 06 left eleven markers on M4 beside the via stacks of a core M5 strap pair, where two
# columns of payload macro 2's wrapper registers sit under the pair and their pins lie between the
# stacks' M4 landings. This step reads the router's markers, finds the M5 power straps within
# FIX_STRAP_REACH of each, and keeps cells out of a box around those straps over the markers' rows: the
# cells in it are moved to the nearest free sites (every other cell is locked), the box becomes a
# placement blockage, and the nets of the moved cells and of the markers are routed again around the
# wires that stay.
set reach [ord::microns_to_dbu 0.5]
set margin_x [ord::microns_to_dbu 0.25]
set margin_y [ord::microns_to_dbu 0.6]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $report]} {
  error "route fix: no marker report $report"
}
set stream [open $report]
set text [read $stream]
close $stream

set markers {}
set marker_nets {}
set srcs {}
foreach line [split $text "\n"] {
  if {[regexp {srcs:(.*)} $line -> names]} {
    set srcs [regexp -all -inline {net:(\S+)} $names]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] \
      [ord::microns_to_dbu $y2] $layer]
    foreach {- name} $srcs {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marker_nets $net 1
      }
    }
    set srcs {}
  }
}
puts "route fix: [llength $markers] markers, [dict size $marker_nets] signal nets on them"
if {![llength $markers]} {
  puts "route fix: nothing to do"
}

# M5 power straps near each marker; a box per strap group spans the straps and the markers' rows.
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set boxes {}
foreach marker $markers {
  lassign $marker mx1 my1 mx2 my2
  set bx1 {}
  set bx2 {}
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    if {$sx2 < $mx1 - $reach || $sx1 > $mx2 + $reach || $sy2 < $my1 || $sy1 > $my2} continue
    set bx1 [expr {$bx1 eq "" ? $sx1 : min($bx1, $sx1)}]
    set bx2 [expr {$bx2 eq "" ? $sx2 : max($bx2, $sx2)}]
  }
  if {$bx1 eq ""} continue
  set box [list [expr {$bx1 - $margin_x}] [expr {$my1 - $margin_y}] [expr {$bx2 + $margin_x}] [expr {$my2 + $margin_y}]]
  # Join the box to one that overlaps it.
  set joined 0
  set merged {}
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    lassign $box x1 y1 x2 y2
    if {$ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
      set box [list [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}] [expr {max($x2, $ox2)}] [expr {max($y2, $oy2)}]]
    } else {
      lappend merged $other
    }
  }
  set boxes [concat $merged [list $box]]
}
puts "route fix: [llength $boxes] keep-out boxes at power via stacks"

# CELLS OUT OF THE BOXES
set moving {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  puts "route fix: box [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]"
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 || [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} continue
    dict set moving $inst [$inst getLocation]
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# Each cell starts beside the box on the nearer side, so that the legalizer takes the nearest free site
# outside it.
foreach inst [dict keys $moving] {
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {[$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 || [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} continue
    set width [expr {[$bbox xMax] - [$bbox xMin]}]
    if {[$bbox xMin] + $width / 2 < ($x1 + $x2) / 2} {
      $inst setLocation [expr {$x1 - $width}] [$bbox yMin]
    } else {
      $inst setLocation $x2 [$bbox yMin]
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set nets $marker_nets
set distance 0
foreach inst [dict keys $moving] {
  lassign [dict get $moving $inst] x y
  lassign [$inst getLocation] nx ny
  set distance [expr {max($distance, abs($nx - $x) + abs($ny - $y))}]
  puts "route fix: [$inst getName] moved [ord::dbu_to_microns [expr {$nx - $x}]] [ord::dbu_to_microns [expr {$ny - $y}]] um"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$inst isFixed] || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2 || [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} continue
    error "route fix: [$inst getName] is still in a keep-out box"
  }
}
puts "route fix: [dict size $moving] cells moved, at most [ord::dbu_to_microns $distance] um"

# ROUTE
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
puts "route fix: [dict size $nets] nets to route again"
source $::env(FLOW_SCRIPTS)/fastroute.tcl
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_fix.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_fix_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
# The router can stop with DRT-1231 on a pin of a net that was not touched. Its message is in the log,
# not in the error, so the log names the pins; their nets lose their wires too, and it runs again.
set log_file $::env(LOG_DIR)/5_2_route_fix.log
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  set named {}
  if {[file readable $log_file]} {
    set stream [open $log_file]
    set log [read $stream]
    close $stream
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
      dict set named [$iterm getNet] 1
    }
  }
  if {$attempt >= 4 || ![string match *DRT-1231* $message] || ![dict size $named]} {
    error $message
  }
  foreach net [dict keys $named] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route fix: DRT-1231, [dict size $named] more nets cleared"
}
set drc_report $::env(REPORTS_DIR)/5_2_route_fix_drc.rpt
if {[file readable $drc_report]} {
  set stream [open $drc_report]
  puts "route fix: [regexp -all {violation type:} [read $stream]] markers left of [llength $markers]"
  close $stream
} else {
  puts "route fix: the router wrote no marker report"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route_fix.odb
