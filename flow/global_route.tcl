source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set block [ord::get_db_block]

# GLOBAL ROUTE WITH OVERFLOW
# The flow's own step runs an incremental route and an estimate after the main route, and with overflow
# left it stopped on GRT-0116 and then on EST-0005 (global route 08). Here the main route is written as
# it ends, and detailed routing clears the overflow.
source $::env(FLOW_SCRIPTS)/fastroute.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK WIRES
# A trunk net of routed database 08 ran from a branch buffer west of the output FIFO column to leaf
# buffers east of it, around the macros on M4, with 114 ps of slew at the leaf inputs. The global
# route shows such detours, so each such net gets a buffer halfway to its late loads here.
source $::env(FLOW_SCRIPTS)/clock_split.tcl
global_route -start_incremental
split_slow_clock_nets $::env(CLOCK_SLEW_SPLIT) "global route"

# MACRO CLOCK TRIM
# The chains in front of the macro clock pins were timed on the placement estimate, and on routed
# database 08 the wrapper registers came 47 to 98 ps after their macros at FF, against a window of 40
# to 60 ps. Each chain gains or loses BUFx8 stages here until the middle of its registers' spread is
# 50 ps after the macro, with at least the stages that its length needs.
source $::env(FLOW_SCRIPTS)/macro_clock_procs.tcl
set macro_lead 50
set pad_delay 12
set pad_spacing 50
for {set round 0} {$round < 2} {incr round} {
  if {$round} {
    global_route -start_incremental
  }
  set trimmed 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm clk]
    set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set pads {}
    set iterm $buffer_input
    while {1} {
      set pad [[[$iterm getNet] getFirstOutput] getInst]
      if {![string match [$buffer getName]_pad* [$pad getName]]} break
      set pads [linsert $pads 0 $pad]
      set iterm [$pad findITerm A]
    }
    lassign [$iterm getAvgXY] found tap_x tap_y
    set tap [list [$iterm getNet] $tap_x $tap_y]
    set macro_clock [early_arrival $clock_pin]
    set leads [lmap pin [input_registers $macro] {expr {[early_arrival $pin] - $macro_clock}}]
    set first [tcl::mathfunc::min {*}$leads]
    set last [tcl::mathfunc::max {*}$leads]
    set count [expr {[llength $pads] + round((($first + $last) / 2 - $macro_lead) / $pad_delay)}]
    set count [expr {max($count, [minimum_pads $tap $buffer_input $pad_spacing])}]
    puts [format "macro trim %d: %s registers %+.1f to %+.1f ps after the macro, %d stages to %d" \
      $round [$macro getName] $first $last [llength $pads] $count]
    if {$count != [llength $pads]} {
      build_chain $buffer_input $tap $count $pads
      incr trimmed
    }
  }
  puts "macro trim $round: $trimmed chains changed"
  detailed_placement
  global_route -end_incremental -allow_congestion -verbose
  estimate_parasitics -global_routing
}

# CHAIN STAGE SIZE
# The trim spaces its stages for delay and takes no account of slew. On routed database 09 two stage
# inputs kept 86.7 ps at SS. A stage whose loads see more than the split limit here is sized up, which
# moves its macro's clock by a few ps where another stage would move it by 12.
set sized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_macro_*_pad* [$inst getName]]} continue
  set slew 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
    }
  }
  if {$slew > $::env(CLOCK_SLEW_SPLIT)} {
    replace_cell [$inst getName] BUFx16f_ASAP7_75t_L
    incr sized
  }
}
puts "chain stage size: $sized stages sized up"

# The repair runs in a step of its own (flow/grt_repair.tcl). After the trim's edits, repair_design
# in this session stopped on EST-0104 (inconsistent parasitics state).
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_clock.sdc
