# LIBERTY
# The clock gate's arc from CLK holds under a condition, and OpenSTA passes no rising edge through it
# where ENA or SE is tied to 1 (SE in shift). The flip-flop libraries are read from copies without it,
# so that the gated registers are timed in both modes.
define_corners SS FF
file mkdir $results/liberty
foreach corner {SS FF} {
  foreach flavour {L R SL} {
    foreach name [list AO_${flavour}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz \
        OA_${flavour}VT_${corner}_nldm_211120.lib.gz SEQ_${flavour}VT_${corner}_nldm_220123.lib \
        SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz] {
      set file $lib_dir/asap7sc7p5t_$name
      if {[string match SEQ_* $name]} {
        set stream [open $file]
        set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $stream]]
        close $stream
        set file $results/liberty/asap7sc7p5t_$name
        set stream [open $file w]
        puts -nonewline $stream $text
        close $stream
      }
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}
