source $::env(FLOW_SCRIPTS)/floorplan_geometry.tcl

# PINS BY EDGE
# Command and commit enter from the west, the packet buffer from the north over C2, staging and C3,
# the rewritten head leaves to the east, and the ring, clocks, resets and test ports sit on the south.
set north_start [expr {$payload_b_x + $big_width}]
set north_end $fifo_x
set_io_pin_constraint -pin_names {cmd_* commit_*} -region left:*
set_io_pin_constraint -pin_names {pb_*} -region top:$north_start-$north_end
set_io_pin_constraint -pin_names {out_*} -region right:*

# The core clock enters under C2, the middle of its registers.
set clock_start [expr {$north_start + 0.3 * $channel_2}]
set clock_end [expr {$north_start + 0.7 * $channel_2}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region bottom:$clock_start-$clock_end
set_io_pin_constraint -pin_names {ring_* ring_clk ring_rst_n test_mode scan_en scan_in* scan_out*} -region bottom:*
