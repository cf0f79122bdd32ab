# ----------------------------------------------------------------------------
# floorplan.tcl  Lane rows around the spine, interface column west
# ----------------------------------------------------------------------------
# Two rows of four lanes, flush with the north and south die edges. The
# north row stands in R0 and the south row in MX, so every lane's pin edge
# faces the spine. Lanes follow chunk order in a loop (north row west to
# east, south row east to west), so a chunk's predecessor is the next lane
# over or the lane across the spine.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set side    $::env(LANE_SIDE)
set channel $::env(TOP_CHANNEL)
set pitch   [expr {$side + $channel}]
set west    [expr {$die_width - 4 * $pitch}]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scanner_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
    error "floorplan.tcl: expected 8 lanes, found [llength $lanes]"
}

# Lanes reach the die edge, past the last full row of the core, so they
# are set through the database rather than place_macro
proc put_lane {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set north_y [expr {$die_height - $side}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$west + $index * $pitch}]
    put_lane [lindex $lanes $index] $x $north_y R0
    put_lane [lindex $lanes [expr {7 - $index}]] $x 0 MX
}
