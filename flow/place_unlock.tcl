# WRAPPER REGISTERS
# The SRAM input registers were locked at their pin edges for global placement only. From here on,
# repair may size them and legalization may shift them by a site.
set unlocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    incr unlocked
  }
}
puts "place unlock: $unlocked wrapper registers free"
