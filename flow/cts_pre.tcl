# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart from their input registers.
# Their clock pins are taken off the clock net here, and the post-CTS hook hangs them on the register
# tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    [$inst findITerm clk] disconnect
  }
}

# CLOCK GATE CLONES
# The tree builder balances the registers behind a gate against the free-running ones, so a gate that
# drives a large group sits far up the tree and its enable loses the delay of the subtree below it
# (200 to 260 ps in clock tree 01). Every gate is split into clones of at most 20 registers
# each, the tree builder's cluster size, placed at their centre, so that the subtree
# below each clone is one buffer deep. The clones share the enable and test enable of the original
# gate. Every gate becomes an ICGx4, since an ICGx1 that drives a buffer tens of microns away breaks
# the clock slew limit (152.8 ps in clock tree 03).
set block [ord::get_db_block]
set group_size 20
set clone_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# A group is halved across its longer side until it holds at most size registers within a half
# perimeter of span. Groups of equal count alone joined registers 40 um apart on one leaf net, whose
# routed slew reached 200 ps (detailed route 05).
set group_span [ord::microns_to_dbu 24]
proc split_group {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}

proc location_groups {iterms size span} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  return [split_group $points $size $span]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set cloned 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $clone_master
  set groups [location_groups $sinks $group_size $group_span]
  if {[llength $groups] < 2} continue
  set index 0
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $clone_master [$gate getName]_clone$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_clone$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr cloned
    }
    incr index
  }
}
global_connect
puts "Clock gates: [llength $gates], clones added: $cloned"
detailed_placement

# Each enable now reaches its clones across the group's area, and is buffered before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. They are routed on M4 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

# TREE SLEW
# The tree is otherwise characterized up to the Liberty limit of 320 ps. This command takes seconds.
configure_cts_characterization -max_slew 60e-12
