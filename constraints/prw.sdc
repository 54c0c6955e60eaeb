# MODE
# Signoff passes MODE as a Tcl or environment variable. The flow passes none and is timed as func.
set flow_run 0
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
  set flow_run 1
}
if {$mode ni {func shift}} {
  error "prw.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set core_period 1000
  set ring_period 4000
} else {
  set core_period 10000
  set ring_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# CASE ANALYSIS
# Both test controls are tied per mode, 0 in func and 1 in scan shift. The flow ties only test_mode and
# leaves scan_en free, so that its net is buffered and repair sees the scan paths too (the resizer skips
# a net held constant).
set test_value [expr {$mode eq "func" ? 0 : 1}]
set_case_analysis $test_value [get_ports test_mode]
if {!$flow_run} {
  set_case_analysis $test_value [get_ports scan_en]   ;# shift enable, tied with test_mode
}

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk ring_clk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% each way at every corner. Their setup and
# hold checks both grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# TRANSITION LIMITS
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# PORT DELAYS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set ring_ref [at_mean_arrival ring_clk]

if {$mode eq "func"} {
  set command_budget 400
  set packet_buffer_budget 550
  set head_out_budget 450
  set ring_budget 2000
} else {
  set command_budget 4000
  set packet_buffer_budget 4000
  set head_out_budget 4000
  set ring_budget 4000
}

# command and commit, west
set command_inputs [get_ports {cmd_valid cmd_header[*] cmd_data[*] commit_valid commit_context[*] commit_handle[*] commit_length[*]}]
set command_outputs [get_ports {cmd_ready commit_ready}]
set_input_delay {*}$core_ref -max $command_budget $command_inputs
set_input_delay {*}$core_ref -min 0 $command_inputs
set_output_delay {*}$core_ref -max $command_budget $command_outputs
set_output_delay {*}$core_ref -min 0 $command_outputs

# packet buffer, north
set packet_buffer_inputs [get_ports {pb_req_credit pb_rsp_valid pb_rsp_tag[*] pb_rsp_beat[*] pb_rsp_data[*]}]
set packet_buffer_outputs [get_ports {pb_req_valid pb_req_handle[*] pb_req_tag[*] pb_rsp_credit}]
set_input_delay {*}$core_ref -max $packet_buffer_budget $packet_buffer_inputs
set_input_delay {*}$core_ref -min 0 $packet_buffer_inputs
set_output_delay {*}$core_ref -max $packet_buffer_budget $packet_buffer_outputs
set_output_delay {*}$core_ref -min 0 $packet_buffer_outputs

# rewritten head, east
set head_out_inputs [get_ports out_ready]
set head_out_outputs [get_ports {out_valid out_data[*] out_bytes[*] out_end out_handle[*]}]
set_input_delay {*}$core_ref -max $head_out_budget $head_out_inputs
set_input_delay {*}$core_ref -min 0 $head_out_inputs
set_output_delay {*}$core_ref -max $head_out_budget $head_out_outputs
set_output_delay {*}$core_ref -min 0 $head_out_outputs

# register ring, south
# ring_id is a strap, but it is timed with the ring flits since the node compares it with every header.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_ref -max $ring_budget $ring_inputs
set_input_delay {*}$ring_ref -min 0 $ring_inputs
set_output_delay {*}$ring_ref -max $ring_budget $ring_outputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs

# RESETS
if {$mode eq "func"} {
  set reset_budget 0
} else {
  set reset_budget 4000
}
set_input_delay {*}$core_ref -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_ref -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_ref -max $reset_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_ref -min 0 [get_ports ring_rst_n]
if {$mode eq "func"} {
  # Each raw reset is sampled only by its own two-flop synchronizer, so it is asynchronous there. It is
  # bounded to one period of that clock and has no hold check.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]   ;# asynchronous into its synchronizer
  # ring_rst_n likewise, within one ring_clk period.
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]   ;# asynchronous into its synchronizer
}

# SCAN
# Chains 0 to 14 shift on core_clk, chain 15 on ring_clk. In func the chains carry nothing, and the scan
# ports keep half a core cycle outside only so that they stay timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
if {$mode eq "func"} {
  set scan_budget 500
} else {
  set scan_budget 4000
}
set_input_delay {*}$core_ref -max $scan_budget $core_scan_in
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_output_delay {*}$core_ref -max $scan_budget $core_scan_out
set_output_delay {*}$core_ref -min 0 $core_scan_out
set_input_delay {*}$ring_ref -max $scan_budget $ring_scan_in
set_input_delay {*}$ring_ref -min 0 $ring_scan_in
set_output_delay {*}$ring_ref -max $scan_budget $ring_scan_out
set_output_delay {*}$ring_ref -min 0 $ring_scan_out

# TEST CONTROLS
# In the flow scan_en is timed from the core clock edge over four core cycles, which holds its tree inside
# the 6 ns that shift leaves it. In one core cycle, the tree to the clock-gate clones near the far edges
# missed by 198 ps and drew repair away from the functional paths (clock tree 09).
if {$mode eq "shift"} {
  set_input_delay {*}$core_ref -max 4000 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core_ref -min 0 [get_ports {test_mode scan_en}]
} elseif {$flow_run} {
  set_input_delay {*}$core_ref 0 [get_ports scan_en]
  set_multicycle_path -setup 4 -from [get_ports scan_en]   ;# flow only, shift has 6 ns, func ties it low
  set_multicycle_path -hold 3 -from [get_ports scan_en]    ;# hold stays at the launch edge
}

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# data held stable under a synchronized handshake, so each is bounded to one core_clk period regardless
# of the tree and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]   ;# same bound back
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]   ;# asynchronous, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]   ;# asynchronous, no hold relation
