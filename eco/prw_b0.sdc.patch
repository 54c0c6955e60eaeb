--- a/constraints/prw.sdc
+++ b/constraints/prw.sdc
@@ -24,7 +24,7 @@
 create_clock -name core_clk -period $core_period [get_ports core_clk]
 create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # CASE ANALYSIS
 # Both test controls are tied per mode, 0 in func and 1 in scan shift. The flow ties only test_mode and
@@ -57,7 +57,7 @@
 set_timing_derate -late 1.10 -cell_check $sram_cells
 
 # TRANSITION LIMITS
-set_max_transition 150 [current_design]
+set_max_transition 100 [current_design]
 set_max_transition -clock_path 80 [all_clocks]
 
 # PORT DELAYS
