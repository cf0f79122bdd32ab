# ----------------------------------------------------------------------------
# wire_census.tcl  Count routed wires and router patches
# ----------------------------------------------------------------------------

# Nets with wires, wire entries and patch rectangles of the block
proc wire_census {} {
    set nets    0
    set entries 0
    set patches 0
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr nets
        incr entries [$wire count]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_RECT} {
                incr patches
            }
        }
    }
    return [dict create nets $nets entries $entries patches $patches]
}

# Stops the run when a database about to be written holds fewer wires or
# patches than the routed one it came from
proc wire_census_guard {reference what} {
    set now [wire_census]
    puts [format "wire_census: %s: %d nets with wires, %d entries, %d patches (routed: %d, %d, %d)" $what \
        [dict get $now nets] [dict get $now entries] [dict get $now patches] \
        [dict get $reference nets] [dict get $reference entries] [dict get $reference patches]]
    foreach key {nets entries patches} {
        if {[dict get $now $key] < [dict get $reference $key]} {
            utl::error FLW 950 "wire_census: $what holds fewer $key than the routed database ([dict get $now $key] against [dict get $reference $key])"
        }
    }
}
