# BUMP MAP
# Die coordinates in um. Bump rows are 25 um apart and alternate between VDD and VSS. In a row the
# bumps are 50 um apart, and each row is shifted by 25 um from the row below.
set bump_pad 16.0
set bump_pitch 50.0
set row_pitch 25.0
set first_bump {16.65 24.55}
set rows 8
set bumps_per_row 7
set row_nets {VDD VSS}

# FEED POINTS
# Each bump feeds its net's M9 straps that lie wholly under the pad, at three points along each strap.
set point_offsets {-6.0 0.0 6.0}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_y [ord::dbu_to_microns [$die yMin]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

foreach net_name $row_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 722 "power sources: the database has no $net_name net"
  }
  set strap_centres($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set half_width [ord::dbu_to_microns [expr {([$box xMax] - [$box xMin]) / 2}]]
        lappend strap_centres($net_name) [list $centre $half_width]
      }
    }
  }
  set points($net_name) {}
}

lassign $first_bump x0 y0
for {set row 0} {$row < $rows} {incr row} {
  set net_name [lindex $row_nets [expr {$row % 2}]]
  set y [expr {$y0 + $row * $row_pitch}]
  for {set column 0} {$column < $bumps_per_row} {incr column} {
    set x [expr {$x0 + ($row % 2) * $row_pitch + $column * $bump_pitch}]
    if {$x - $bump_pad / 2 < 0 || $x + $bump_pad / 2 > $die_width ||
        $y - $bump_pad / 2 < 0 || $y + $bump_pad / 2 > $die_height} {
      utl::error FLW 721 "power sources: the $net_name bump at ($x, $y) is off the die"
    }
    set fed 0
    set bump_x [expr {$die_x + $x}]
    set bump_y [expr {$die_y + $y}]
    foreach strap [lsort -unique $strap_centres($net_name)] {
      lassign $strap centre half_width
      if {abs($centre - $bump_x) + $half_width <= $bump_pad / 2} {
        foreach offset $point_offsets {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $centre [expr {$bump_y + $offset}]]
        }
        incr fed
      }
    }
    if {!$fed} {
      utl::error FLW 720 "power sources: no $net_name M9 strap lies under the bump at ($x, $y)"
    }
  }
}

# The lines stay short, since the tool's log breaks long ones.
foreach net_name $row_nets {
  puts "sources.$net_name = \["
  set points_left $points($net_name)
  while {[llength $points_left]} {
    set line [join [lrange $points_left 0 3] {, }]
    set points_left [lrange $points_left 4 end]
    puts "  $line[expr {[llength $points_left] ? {,} : {}}]"
  }
  puts "\]"
}
