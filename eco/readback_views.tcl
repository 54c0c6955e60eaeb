set out $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
sta::suppress_msg 1212
sta::suppress_msg 1111

proc step {what script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "READBACK FAIL: $what: $message"
    exit 1
  }
  puts "READBACK PASS: $what"
}

# TIMING MODELS
foreach corner {SS TT FF} {
  step prw_$corner.lib {
    read_liberty $out/prw_$corner.lib
    if {[get_lib_cells -quiet prw_$corner/prw] eq ""} { error "no cell prw in library prw_$corner" }
  }
}

# NETLIST, PARASITICS AND CONSTRAINTS
step prw.v {
  foreach flavour {L R SL} {
    foreach name [list AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
        OA_${flavour}VT_TT_nldm_211120.lib.gz SEQ_${flavour}VT_TT_nldm_220123.lib SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_64x28.lib
  read_verilog $out/prw.v
  link_design prw
}
foreach corner {SS TT FF} {
  step prw_$corner.spef {
    read_spef -name $corner $out/prw_$corner.spef
  }
}
foreach mode {func shift} {
  step prw_$mode.sdc {
    read_sdc $out/prw_$mode.sdc
    if {[llength [all_clocks]] != 2} { error "[llength [all_clocks]] clocks, 2 expected" }
  }
}
