# INPUTS
set a0_odb $::env(A0_ODB)
set results $::env(B0_RESULTS)
set reports $::env(B0_REPORTS)
set sdc_file $::env(B0_SDC)
foreach file [list $a0_odb $results/5_1_grt.odb $sdc_file] {
  if {![file readable $file]} {
    error "b0_route: missing input $file"
  }
}

# A0 SNAPSHOT
source [file dirname [info script]]/a0_cells.tcl
set start_cells [a0_cells $a0_odb]

read_db $results/5_1_grt.odb
set block [ord::get_db_block]

# COUNTS
# Fill is left out. Antenna diodes come later and are reported by repair_antennas.
set added 0
set added_masters {}
set resized 0
set moved 0
set current {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    dict incr added_masters [$master getName]
    continue
  }
  lassign [dict get $start_cells $name] start_master start_location start_orient
  if {$start_master ne [$master getName]} { incr resized }
  if {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} { incr moved }
}
set removed [llength [lmap name [dict keys $start_cells] { if {[dict exists $current $name]} continue; set name }]]
puts [format "B0 ECO: %d cells added, %d resized, %d moved, %d removed, of %d A0 cells" \
  $added $resized $moved $removed [dict size $start_cells]]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] {
  puts [format "  %-24s %6d" $master $count]
}

# DETAILED ROUTE
# Every data net is routed again on its global route, and the clock nets keep their wires. With every
# untouched wire kept, the router's first passes route only the changed nets and may not move the wires
# in their way, and the routed A0 ECO on database 06 counted 2.4 million violations at 40% of the first
# pass. An ECO route can stop with DRT-1231 on a pin of an untouched net. Those nets lose their wires
# too and the route runs again.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "B0 route: wires of $cleared data nets cleared"
set route_args [list -output_drc $reports/5_route_drc.rpt -output_maze $results/maze.log \
  -droute_end_iter 16 -verbose 1 -drc_report_iter_step 5]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set cleared 0
  foreach word [regexp -all -inline {[^\s'"(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {!$cleared} {
    error "b0_route: no net named in: $message"
  }
  puts "DRT-1231: $cleared nets cleared, route attempt [expr {$attempt + 1}]"
}
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/drt_antennas.log

write_db $results/5_2_route.odb
