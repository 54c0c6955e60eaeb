# Prints the [power] sources of signoff/prw.toml from a database with its power grid: for each supply
# net, 24 feed points at the centres of a 6 x 4 division of the core, each moved to the centre line of
# the nearest M9 strap of that net.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns 6
set rows 4

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $centres]} {
    utl::error FLW 720 "power sources: $net_name has no M9 strap"
  }
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set nearest [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x) < abs($nearest - $x)} {
        set nearest $centre
      }
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      lappend points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $nearest] [ord::dbu_to_microns [expr {round($y)}]]]
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
