# LAYER ADJUSTMENTS
# Global route 02 filled M2 and M3 to 44 and 45% under the platform's even 0.25, and detailed routing
# spent most of its passes there. M2 and M3 give up more of their tracks here, so that global routing
# sends longer wires up. The platform reads its own adjustments at the floorplan, so these are set
# ahead of global routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TRUNK RULE
# The tree step gives trunk nets double spacing. With 756 clock-gate clones the trunks cross the
# congested rows in front of the staging column, and the global router then took the rule off one
# net at a time, each time with a new round of congestion passes (GRT-0273, global route 07). The rule
# is taken off every net before global route instead.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "fastroute: non-default rule taken off $ndr_nets nets"

# OVERFLOW AFTER THE MAIN ROUTE
# The flow's incremental route after power recovery stops on any overflow (GRT-0116), where the main
# route goes on to detailed routing. Every incremental end takes -allow_congestion as the main route
# does.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_stock {*}$args]
  }
}
