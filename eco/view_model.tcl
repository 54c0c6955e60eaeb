source [file dirname [info script]]/corner_libs.tcl
set out $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
read_spef $out/prw_$corner.spef

# The view SDC has no driving cell on the clock ports. write_timing_model would count it into every arc
# and hide hold at the top. Each corner is written in a session of its own, because with several loaded
# the fast model takes the slow clock-to-output.
set ::clock_tree_built 1
set ::MODE func
read_sdc $out/prw_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name prw_$corner -cell_name prw $out/prw_$corner.lib
