# ----------------------------------------------------------------------------
# route_global.tcl  Clock trunk layers before global routing
# ----------------------------------------------------------------------------
# The router gives the clock range only to clock nets that clock no
# register, that is the trunk. It gets the two top routing layers (M5 and
# M6 in the lane, M6 and M7 at the top), and the leaves route as signals.
set top_level   [[ord::get_db_block] getMaxRoutingLayer]
set top_layer   [[ord::get_db_tech] findRoutingLayer $top_level]
set below_layer [[ord::get_db_tech] findRoutingLayer [expr {$top_level - 1}]]

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  [$below_layer getName]-[$top_layer getName]
