set out $::env(VIEW_DIR)
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $out/prw.lef

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/prw.v
