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

# INPUT BUFFERS AT THEIR PINS
# The SDC drives every data input through a BUFx2, and global placement leaves each port's buffer where
# its loads pull it. On the clean-checkout run of commit 0b36558 the buffer of pb_rsp_valid stood 45 um
# from its pin, and that port net took 55 ps at SS with 118 ps of slew. Each input buffer is moved to its
# pin here, so that it drives the long wire, and legalization finds it a site nearby.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match input* [$buffer getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
puts "place unlock: $moved input buffers moved to their pins"
