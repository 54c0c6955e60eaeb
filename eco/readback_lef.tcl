set out $::env(VIEW_DIR)
set lef_file $out/prw.lef
if {[info exists ::env(VIEW_LEF)]} {
  set lef_file $::env(VIEW_LEF)
}
if {[catch {
  read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef -library $lef_file
} message]} {
  puts "READBACK FAIL: $lef_file: $message"
  exit 1
}
set master [[ord::get_db] findMaster prw]
if {$master eq "NULL" || [llength [$master getMTerms]] == 0} {
  puts "READBACK FAIL: $lef_file holds no macro prw with pins"
  exit 1
}
puts [format "READBACK PASS: %s, prw %.3f x %.3f um, %d pins" $lef_file \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
