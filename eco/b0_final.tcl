# INPUTS
set results $::env(B0_RESULTS)
set sdc_file $::env(B0_SDC)
foreach file [list $results/5_3_swap.odb $sdc_file] {
  if {![file readable $file]} {
    error "b0_final: missing input $file"
  }
}
read_db $results/5_3_swap.odb
set block [ord::get_db_block]

# FILL AND SUPPLIES
filler_placement [concat {*}[lmap vt {L R SL} {
  list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
    DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}]]
check_placement
global_connect

# OUTPUTS
write_db $results/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $results/6_final.v
file copy -force $sdc_file $results/6_final.sdc
