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

# The trunk layers keep 5% of their tracks from the global router, the
# other layers the platform's 25%. With 25% on the trunk layers, the
# router's overflow rounds took the trunk rule off nets where the trunk
# crowds (15 lane trunk nets at the feed buffer's entry gates in run R34,
# 4 at the top's spine centre in R36), and those nets left the trunk
# layers (up to 14.6 um on M4 in the lane, 47.6 um on M4 at the top). The
# global route of R34's lane again from its tree with 5% had no overflow,
# kept every rule and put no trunk guide longer than 1 um below M5, in
# 1.5 minutes instead of 14. Global routing used 6.5% and 5.8% of the
# trunk layers in R34's lane, 7.6% and 0.7% at R36's top.
set_global_routing_layer_adjustment \
    [$below_layer getName]-[$top_layer getName] 0.05
