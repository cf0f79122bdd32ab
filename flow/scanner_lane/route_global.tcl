# ----------------------------------------------------------------------------
# route_global.tcl  Lane clock layers and clock net split
# ----------------------------------------------------------------------------
set lane_route_dir [file dirname [file normalize [info script]]]
source [file join $lane_route_dir .. route_global.tcl]
source [file join $lane_route_dir .. clock_split.tcl]

# Clock nets split on a first global route
# The tree builder left a BUFx8 of the DFA engine's gated clock driving
# twelve leaf buffers, an SRAM's buffer and a dummy load over 132 um of M5
# and M6, and sign-off's extraction put its far loads at 93.9 ps at SS
# against the 70 ps clock limit (run R51). A BUFx24 in its place still
# read 70.7 ps, so such nets are split instead, here, ahead of the stage's
# repairs, which then time the new subtrees. The router's estimate read
# these nets 20 to 35% above sign-off's extraction of the routed lane, so
# the targets (60 ps on tree nets, 50 ps on leaves) leave that margin.
# Leaves are split on their slews alone: the longest ones, 53 and 61 um,
# read 36.1 and 43.5 ps, and one of them clocks the port registers, whose
# branch the repair stage sets to its own target. The stage then routes
# every net again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_split.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set lane_split_settings [dict create \
    tool       route_global.tcl \
    leaf_span  none \
    leaf_slew  50.0 \
    tree_slew  60.0 \
    group_span 40.0 \
    prefix     clock_split]
split_legalize [split_clock_nets $lane_split_settings] route_global.tcl

# The stage estimates from its own route. Left on this route's estimate,
# its first repair stopped with EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
