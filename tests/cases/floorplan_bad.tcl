# ----------------------------------------------------------------------------
# floorplan_bad.tcl  Breaks a placed lane for the floorplan check
# ----------------------------------------------------------------------------
# Run with openroad on a copy of the placed lane (BAD_ODB). Expected failures:
# macro/pins_inward on the first window way, pins/south_edge for feed_valid,
# layers/max_routing from floorplan_bad.mk, and scan/chain_ends with
# scan/flops_on_chains from a chain cut at one scan flop.

read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# First window way turned so that its pins face the die edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *bank* [$inst getName]]} {
        set way $inst
        break
    }
}
set location [$way getLocation]
$way setPlacementStatus PLACED
$way setOrient R0
$way setLocation {*}$location
$way setPlacementStatus FIRM

# feed_valid moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm feed_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set top [$die yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {$top - 240}] [expr {$x + 24}] $top

# One scan flop taken off its chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
