# ----------------------------------------------------------------------------
# picture.tcl  Cells, clock tree and gcell usage for picture.py
# ----------------------------------------------------------------------------
# PICTURE_VIEW is layout (cells, macros, core clock tree) or congestion
# (macros and the global route's usage and capacity per gcell).
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set view  $::env(PICTURE_VIEW)
if {$view ni {layout congestion}} {
    utl::error FLW 970 "picture.tcl: PICTURE_VIEW is '$view', not layout or congestion"
}
set out   [open $::env(PICTURE_DATA) w]

puts $out "design [$block getName]"
puts $out "view $view"
puts $out "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

proc box_of {inst} {
    set box [$inst getBBox]
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* $name] ? "memory" : "block"}]
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[$master isSequential]} {
        return register
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        return buffer
    }
    return logic
}

# Macros
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [$inst getName] [[$inst getMaster] getName] [box_of $inst]"
        incr macros
    }
}
if {$macros == 0} {
    utl::error FLW 971 "picture.tcl: no macros in $::env(PICTURE_ODB)"
}

if {$view eq "congestion"} {
    # Usage and capacity summed per direction over the routing layers
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 972 "picture.tcl: $::env(PICTURE_ODB) has no gcell grid, so no global route"
    }
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    puts $out "grid_x $grid_x"
    puts $out "grid_y $grid_y"
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL"}]
        }
    }
    set capacity_total 0
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
        set row {}
        for {set x 0} {$x < [llength $grid_x]} {incr x} {
            set values {0 0 0 0}
            foreach {layer horizontal} $layers {
                set offset [expr {$horizontal ? 0 : 2}]
                lset values $offset [expr {[lindex $values $offset] + [$grid getUsage $layer $x $y]}]
                incr offset
                lset values $offset [expr {[lindex $values $offset] + [$grid getCapacity $layer $x $y]}]
            }
            lappend row {*}$values
            set capacity_total [expr {$capacity_total + [lindex $values 1] + [lindex $values 3]}]
        }
        puts $out "gcells $y $row"
    }
    if {$capacity_total == 0} {
        utl::error FLW 973 "picture.tcl: the gcell grid of $::env(PICTURE_ODB) holds no capacity"
    }
    close $out
    utl::info FLW 975 "picture.tcl: [llength $grid_x] x [llength $grid_y] gcells to $::env(PICTURE_DATA)"
    exit 0
}

# Standard cells
# Cells that hang on a clock net (buffers, gates, dummy loads) are marked so
# that they are not taken for logic.
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} {
        continue
    }
    set kind [cell_kind $inst]
    if {$kind eq "logic" || $kind eq "buffer"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
                set kind clock
            }
        }
    }
    set cell_index($inst) $index
    puts $out "cell $index [$inst getName] $kind [box_of $inst]"
    incr index
}

# Signal nets by cell index, driver first
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver -1
    set loads  {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists cell_index($inst)]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver $cell_index($inst)
        } else {
            lappend loads $cell_index($inst)
        }
    }
    if {[llength $loads] + ($driver >= 0) > 1} {
        puts $out "net $driver $loads"
    }
}

# Core clock tree
# Each net of the tree from the clock port down, with its driver, its loads
# and its routed segments. A net is gated once a clock gate lies above it.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return "$x $y"
}

set decoder [odb::dbWireDecoder]
proc routed_segments {net} {
    global decoder
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    $decoder begin $wire
    set segments {}
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
            || $opcode == $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_JUNCTION} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {} && $last ne $point} {
                lappend segments "$last $point"
            }
            set last $point
        }
    }
    return $segments
}

set clock_port [$block findBTerm $::env(PICTURE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 974 "picture.tcl: no clock port $::env(PICTURE_CLOCK) in $::env(PICTURE_ODB)"
}
set box   [$clock_port getBBox]
set port  "port [$clock_port getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
set queue [list [list [$clock_port getNet] $port 0]]
set clock_nets 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver gated
    puts $out "clock [$net getName] $gated $driver"
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind   [cell_kind $inst]
        set output {}
        if {$kind eq "buffer" || $kind eq "gate"} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set output $pin
                }
            }
            if {$output eq {}} {
                set kind dummy
            }
        }
        puts $out "load $kind [$inst getName] [pin_location $iterm]"
        if {$output ne {}} {
            set driver "$kind [$inst getName] [pin_location $output]"
            lappend queue [list [$output getNet] $driver [expr {$gated || $kind eq "gate"}]]
        }
    }
    foreach segment [routed_segments $net] {
        puts $out "segment $segment"
    }
}
close $out
utl::info FLW 976 "picture.tcl: $index cells and $clock_nets clock nets to $::env(PICTURE_DATA)"
