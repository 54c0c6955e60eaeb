source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl

proc find_macro {target} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $target} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 711 "macros: [llength $found] instances named $target"
  }
  return [lindex $found 0]
}

# 64x256 COLUMNS
# Column entry 0 is the northernmost macro. Each column spans the core from its south to its north edge,
# and the spare height is shared out between the three gaps, which carry logic and routing across.
set column_pitch [expr {floor(($core_height - 46.8) / 3 / $macro_step + 1e-6) * $macro_step}]
if {3 * $column_pitch + 46.8 > $core_height || $column_pitch < 46.8} {
  utl::error FLW 712 "macros: a column of four 64x256 macros does not fit a core $core_height um high"
}
proc column_y {index} {
  upvar core_y core_y column_pitch column_pitch
  return [expr {$core_y + (3 - $index) * $column_pitch}]
}

for {set k 0} {$k < 4} {incr k} {
  place_macro -macro_name [find_macro "g_slot\[$k\].u_payload.u_ram"] \
    -location [list $payload_a_x [column_y $k]] -orientation MY
  place_macro -macro_name [find_macro "g_slot\[[expr {$k + 4}]\].u_payload.u_ram"] \
    -location [list $payload_b_x [column_y $k]] -orientation R0
}
for {set b 0} {$b < 2} {incr b} {
  for {set h 0} {$h < 2} {incr h} {
    place_macro -macro_name [find_macro "u_stage.g_bank\[$b\].g_half\[$h\].u_staging.u_ram"] \
      -location [list $staging_x [column_y [expr {2 * $b + $h}]]] -orientation R0
  }
}
for {set q 0} {$q < 4} {incr q} {
  place_macro -macro_name [find_macro "u_out_fifo.g_quarter\[$q\].u_fifo_ram.u_ram"] \
    -location [list $fifo_x [column_y $q]] -orientation R0
}

# EDIT-LIST BANKS
# Two stacks of four 64x28 banks in C2 near mid height, pins facing each other across the sorter's input
# register. The west stack abuts the payload column, whose east edge has no pins, beside the body of
# payload macro 5. A stack across the mouth of a gap between two payload macros cuts the gap's M2 and M4
# tracks, and global route 01 overflowed there.
set small_width 14.63
set small_pitch [snap 6.0 0 $macro_step]
set sorter_gap 20.0
set west_stack_x [snap [expr {$payload_b_x + $big_width}] $core_x $site]
set east_stack_x [snap [expr {$west_stack_x + $small_width + $sorter_gap}] $core_x $site]
set stack_y [snap [expr {[column_y 1] + (46.8 - 4 * $small_pitch) / 2}] $core_y $macro_step]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$stack_y + (3 - $k) * $small_pitch}]
  place_macro -macro_name [find_macro "g_slot\[$k\].u_edit_list.u_ram"] \
    -location [list $west_stack_x $y] -orientation MY
  place_macro -macro_name [find_macro "g_slot\[[expr {$k + 4}]\].u_edit_list.u_ram"] \
    -location [list $east_stack_x $y] -orientation R0
}

# FIX THE MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
