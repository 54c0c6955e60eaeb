set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "unknown corner $corner"
}
set lib_files {}
foreach flavour {L R SL} {
  foreach name [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
      OA_${flavour}VT_${corner}_nldm_211120.lib.gz SEQ_${flavour}VT_${corner}_nldm_220123.lib \
      SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz] {
    lappend lib_files $lib_dir/asap7sc7p5t_$name
  }
}
lappend lib_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib
suppress_message STA 1212
foreach file $lib_files {
  read_liberty $file
}
