# ----------------------------------------------------------------------------
# eco_leaves.tcl  Clock leaves split on the top's routed database
# ----------------------------------------------------------------------------
# The repair stage (flow/eco.tcl) sources this file as its global-route hook
# at the top (ECO_HOOK in flow/backend.mk), on the routed database and its
# extraction, before its own edits. It runs the top's hook first, so that
# the routing layers and trunk rules stay those of the global-route stage.
set eco_leaves_dir [file dirname [file normalize [info script]]]
source [file join $eco_leaves_dir route_global.tcl]
source [file join $eco_leaves_dir .. clock_split.tcl]

# Leaf nets of the register tree are routed as signals. A leaf of the
# stitcher's gated clock spanned 84 um around its buffer, with one register
# 33 um from the other twelve, and the repair stage's reroute ran it on M2
# and M3 (4.3 kOhm with the extraction's 17.2 ohm a cut): its clock pins
# took up to 100.4 ps at TT, against 60 ps (run R49). In R49's layout nine
# leaf nets spanned over 50 um with their driver (54 to 89 um, 5 to 21
# registers each); the median leaf spans 16.6 um. A leaf that spans more
# than 50 um, or whose clock pins read over 50 ps on the routed wires, is
# split into groups of at most 40 um. A leaf of one group gets its driver
# at the group's centre. Tree nets are left to the tree stage.
set eco_leaves_settings [dict create \
    tool       eco_leaves.tcl \
    leaf_span  [expr {[info exists ::env(ECO_LEAF_SPAN)]  ? $::env(ECO_LEAF_SPAN)  : 50.0}] \
    leaf_slew  [expr {[info exists ::env(ECO_LEAF_SLEW)]  ? $::env(ECO_LEAF_SLEW)  : 50.0}] \
    group_span [expr {[info exists ::env(ECO_GROUP_SPAN)] ? $::env(ECO_GROUP_SPAN) : 40.0}] \
    tree_slew  none \
    prefix     eco_leaf]

# The global router follows the edits from here, and routes the nets that
# they touch at the end of this file
global_route -start_incremental
split_legalize [split_clock_nets $eco_leaves_settings] eco_leaves.tcl
global_route -end_incremental
