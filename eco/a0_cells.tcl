# A0's cells without fill, by name: master, location and orientation.
proc a0_cells {odb} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $odb
  set cells {}
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $reference
  return $cells
}
