# worst slew at a pin, in ps
proc pin_slew {pin} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max] * 1e12)}]
    }
  }
  return $slew
}

# A buffer halfway along a clock net, driving only the loads whose slew is over the limit. Returns the
# number of nets split. The macro clock chains are left to the trim that rebuilds them.
proc split_slow_clock_nets {limit prefix} {
  set split_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set chain 0
    foreach iterm [$net getITerms] {
      if {[string match clkbuf_macro_* [[$iterm getInst] getName]]} {
        set chain 1
      }
    }
    if {$chain} continue
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$sta_net eq ""} continue
    set driver ""
    set late {}
    set late_x 0.0
    set late_y 0.0
    foreach pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[pin_slew $pin] > $limit} {
        lassign [$iterm getAvgXY] found x y
        lappend late $pin
        set late_x [expr {$late_x + $x}]
        set late_y [expr {$late_y + $y}]
      }
    }
    if {![llength $late] || $driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [ord::dbu_to_microns [expr {round(($driver_x + $late_x / [llength $late]) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($driver_y + $late_y / [llength $late]) / 2)}]]
    # insert_buffer stopped with a floating-point exception in the legalizer on the global route, so the
    # buffer is made by hand and legalized with the rest.
    set name [string map {" " _} $prefix]_split_$split_nets
    make_instance $name BUFx12f_ASAP7_75t_L
    place_inst -name $name -status PLACED -location [list $x $y]
    set buffer [[ord::get_db_block] findInst $name]
    set split_net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
    $split_net setSigType CLOCK
    foreach pin $late {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    puts "$prefix: [$net getName] split for [llength $late] loads at ($x, $y)"
    incr split_nets
  }
  puts "$prefix: $split_nets clock nets split"
  return $split_nets
}
