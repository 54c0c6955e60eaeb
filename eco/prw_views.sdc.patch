--- a/constraints/prw.sdc
+++ b/constraints/prw.sdc
@@ -39,7 +39,6 @@
 # DRIVERS AND LOADS
 set clock_ports [get_ports {core_clk ring_clk}]
 set data_inputs [all_inputs -no_clocks]
-set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
 set_load 5 [all_outputs]
 
