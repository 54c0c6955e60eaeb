# PLAIN FLOPS
# Synchronizer flops stay plain and out of the chains. They are found by the source file that the
# synthesized netlist gives for each flop.
set plain_sources {prw_sync.sv prw_reset_sync.sv}
set plain_flops {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set source ""
while {[gets $netlist line] >= 0} {
  if {[regexp {\(\* src = "([^"]*)"} $line -> source]} {
    continue
  }
  if {[regexp {^\s+(DFF\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} {
    foreach file $plain_sources {
      if {[regexp "(^|/)[string map {. \\.} $file]:" $source]} {
        dict set plain_flops $name 1
      }
    }
  }
  set source ""
}
close $netlist

# SWAP TO SCAN FLOPS
# ASAP7's scan flop SDFHx* has the pins of DFFHQNx* plus SE and SI, so each flop is rebuilt under its
# own name. SI takes the flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 701 "scan_swap: no net scan_en"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $plain_flops [string map {\\ ""} $name]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setLocation {*}$location
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept synchronizer flops kept plain"
if {$kept != [dict size $plain_flops]} {
  utl::warn FLW 702 "scan_swap: [dict size $plain_flops] synchronizer flops in the netlist, $kept found plain"
}
