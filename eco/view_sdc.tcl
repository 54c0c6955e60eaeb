set ::env(CORNER) TT
source [file dirname [info script]]/corner_libs.tcl
set out $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
read_spef $out/prw_TT.spef

# Port delays are written with the references that the SDC resolves on the routed tree.
set ::clock_tree_built 1
set ::MODE $::env(MODE)
read_sdc $out/prw_signoff.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/prw_$::MODE.sdc
