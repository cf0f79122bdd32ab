# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_floorplan.tcl with CHECK_LEVEL and
# CHECK_ODB in the environment. Prints one line per item and ends with
# FLOORPLAN PASS or FLOORPLAN FAIL (exit 1).

set level  $::env(CHECK_LEVEL)
set odb    $::env(CHECK_ODB)
set failed 0

proc item {ok name detail} {
    global failed
    if {$ok} {
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        set failed 1
    }
}

proc note {name detail} {
    puts [format "note  %-28s %s" $name $detail]
}

# Flow settings, as make sees them in the level's configuration
proc flow_settings {level} {
    set settings {}
    foreach file [list flow/common.mk flow/$level/config.mk] {
        foreach line [split [read [open $file]] "\n"] {
            if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
                dict set settings $name $value
            }
        }
    }
    if {[info exists ::env(CHECK_SETTINGS)]} {
        foreach line [split [read [open $::env(CHECK_SETTINGS)]] "\n"] {
            if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
                dict set settings $name $value
            }
        }
    }
    return $settings
}

set settings [flow_settings $level]
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ============================================================================
# Targets of the specification
# ============================================================================
set targets {
    scanner_lane    {util 52.0 util_tol 6.0 top_layer M6 supply_layers {M5 M6} pin_layer M5 clock_pin_layer M6 chain_max 2500}
    deflate_scanner {util {} util_tol {} top_layer M7 supply_layers {M5 M6 M7 M8 M9} pin_layer {} clock_pin_layer {} chain_max 2500 channel_max 12.0}
}
set target [dict get $targets $level]

# Macros and standard cells
set macros {}
set cells  {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# ============================================================================
# Outline and utilization
# ============================================================================
if {$level eq "scanner_lane"} {
    item [expr {abs($die_w - $die_h) < 0.001}] outline/square [format "%.3f x %.3f um" $die_w $die_h]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set low  [expr {[dict get $target util] - [dict get $target util_tol]}]
    set high [expr {[dict get $target util] + [dict get $target util_tol]}]
    item [expr {$util >= $low && $util <= $high}] utilization \
        [format "%.1f%% of the core (target %.0f%%, %.0f to %.0f)" $util [dict get $target util] $low $high]
} else {
    item [expr {abs($die_w - 2.0 * $die_h) < 0.001}] outline/2to1 [format "%.3f x %.3f um" $die_w $die_h]
}

# ============================================================================
# Macros: placement, keep-outs and orientation
# ============================================================================
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Side of the macro on which its signal pins lie
proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set x [um $x]
        set y [um $y]
        set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
        set best ""
        set nearest 1e9
        foreach {side distance} $distances {
            if {$distance < $nearest} {
                set nearest $distance
                set best $side
            }
        }
        dict incr sides $best
    }
    set main ""
    set most 0
    dict for {side count} $sides {
        if {$count > $most} {
            set most $count
            set main $side
        }
    }
    return $main
}

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set die_cx [expr {$die_w / 2.0}]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Lane stacks: on each side the window ways stand below the transition
# table, which the stack gap of the floorplan keeps apart
set stack_top    [dict create west 0.0 east 0.0]
set stack_bottom [dict create west 1e9 east 1e9]
if {$level eq "scanner_lane"} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        lassign [box_of $inst] x0 y0 x1 y1
        set stack_side [expr {($x0 + $x1) / 2.0 < $die_cx ? "west" : "east"}]
        if {[string match *bank* [$inst getName]]} {
            dict set stack_top $stack_side [expr {max([dict get $stack_top $stack_side], $y1)}]
        } else {
            dict set stack_bottom $stack_side [expr {min([dict get $stack_bottom $stack_side], $y0)}]
        }
    }
}

foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [box_of $inst] x0 y0 x1 y1
    set status [$inst getPlacementStatus]
    item [expr {$status in {FIRM LOCKED COVER}}] macro/fixed/$name $status
    item [expr {$x0 >= [um [$die xMin]] && $x1 <= [um [$die xMax]] && $y0 >= [um [$die yMin]] && $y1 <= [um [$die yMax]]}] \
        macro/inside/$name [format "(%.3f %.3f) to (%.3f %.3f)" $x0 $y0 $x1 $y1]

    # Keep-out: no standard cell within the row halo
    set intruders 0
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        lassign [box_of $cell] cx0 cy0 cx1 cy1
        if {$cx1 > $x0 - $halo_x + 0.001 && $cx0 < $x1 + $halo_x - 0.001 && \
            $cy1 > $y0 - $halo_y + 0.001 && $cy0 < $y1 + $halo_y - 0.001} {
            if {[[$cell getMaster] getName] ne "" && ![string match TAPCELL* [[$cell getMaster] getName]]} {
                incr intruders
            }
        }
    }
    item [expr {$intruders == 0}] macro/keepout/$name "$intruders cells within $halo_x x $halo_y um"

    # Orientation: pin edge faces the lane's inside
    set side [pin_side $inst]
    set orient [$inst getOrient]
    if {$level eq "scanner_lane"} {
        set cx [expr {($x0 + $x1) / 2.0}]
        set inward [expr {$cx < $die_cx ? "east" : "west"}]
        item [expr {$side eq $inward && $orient in {R0 MY}}] macro/pins_inward/$name "$orient, pins $side"
        if {$master eq "fakeram_256x64"} {
            set flush [expr {abs($x0 - $core_x0) < 0.05 || abs($x1 - $core_x1) < 0.05}]
            item $flush macro/edge/$name "west or east core edge"
            set window [string match *bank* $name]
            set stack_side [expr {$cx < $die_cx ? "west" : "east"}]
            set table_y0 [dict get $stack_bottom $stack_side]
            set window_y1 [dict get $stack_top $stack_side]
            if {$window} {
                item [expr {$y1 <= $table_y0 + 0.001}] macro/window_low/$name \
                    [format "top at %.1f um, transition table from %.1f um" $y1 $table_y0]
            } else {
                item [expr {$y0 >= $window_y1 - 0.001}] macro/table_high/$name \
                    [format "bottom at %.1f um, window ways up to %.1f um" $y0 $window_y1]
            }
        } else {
            item [expr {abs($y1 - $core_y1) < 0.05 + 0.048}] macro/north/$name [format "top at %.3f um" $y1]
        }
    } elseif {$master eq "scanner_lane"} {
        # North row R0 flush with the north edge, south row MX flush with
        # the south edge, pins toward the spine either way
        if {$orient eq "R0"} {
            item [expr {$side eq "south" && abs($y1 - $die_h) < 0.001}] lane/north_row/$name "$orient, pins $side, top at [format %.3f $y1]"
        } else {
            item [expr {$orient eq "MX" && $side eq "north" && abs($y0) < 0.001}] lane/south_row/$name "$orient, pins $side, bottom at [format %.3f $y0]"
        }
    }
}

# Channels between lanes of a row and at the east edge
if {$level eq "deflate_scanner"} {
    set rows {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "scanner_lane"} continue
        lassign [box_of $inst] x0 y0 x1 y1
        dict lappend rows [format %.3f $y0] [list $x0 $x1]
    }
    set widest 0.0
    dict for {row spans} $rows {
        set spans [lsort -real -index 0 $spans]
        for {set index 1} {$index < [llength $spans]} {incr index} {
            set gap [expr {[lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]}]
            set widest [expr {max($widest, $gap)}]
        }
        set widest [expr {max($widest, $die_w - [lindex $spans end 1])}]
    }
    item [expr {$widest <= [dict get $target channel_max] + 0.001}] channels/width [format "widest %.3f um" $widest]
}

# ============================================================================
# Pins
# ============================================================================
set pin_sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            if {$supply} {
                dict lappend pin_sides supply $layer
                continue
            }
            if {$y0 <= 0.001} {
                set edge south
            } elseif {$y1 >= $die_h - 0.001} {
                set edge north
            } elseif {$x0 <= 0.001} {
                set edge west
            } elseif {$x1 >= $die_w - 0.001} {
                set edge east
            } else {
                set edge inside
            }
            dict set pin_sides $name [list $edge $layer]
        }
    }
}

if {$level eq "scanner_lane"} {
    set wrong {}
    dict for {name where} $pin_sides {
        if {$name eq "supply"} continue
        lassign $where edge layer
        set want_layer [expr {$name eq "core_clk" ? [dict get $target clock_pin_layer] : [dict get $target pin_layer]}]
        if {$edge ne "south" || $layer ne $want_layer} {
            lappend wrong "$name ($edge $layer)"
        }
    }
    item [expr {[llength $wrong] == 0}] pins/south_edge \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "signal pins on M5, core_clk on M6, all south"}]
    set supply_layers [lsort -unique [expr {[dict exists $pin_sides supply] ? [dict get $pin_sides supply] : {}}]]
    item [expr {$supply_layers eq [list [dict get $settings LANE_POWER_PIN_LAYER]]}] pins/supply_layer "supply pins on $supply_layers"
} else {
    set wrong {}
    dict for {name where} $pin_sides {
        if {$name eq "supply"} continue
        lassign $where edge layer
        if {[string match stream_* $name] || [string match result_* $name] || $name eq "fabric_clk" || $name eq "fabric_rst_n"} {
            if {$edge ne "west"} {
                lappend wrong "$name ($edge)"
            }
        }
    }
    item [expr {[llength $wrong] == 0}] pins/fabric_west \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "fabric pins on the west edge"}]
}

# ============================================================================
# Routing layers
# ============================================================================
set max_layer [dict get $settings MAX_ROUTING_LAYER]
item [expr {$max_layer eq [dict get $target top_layer]}] layers/max_routing "MAX_ROUTING_LAYER $max_layer"

set strap_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            # Short shapes are the landing pads of via stacks, not straps
            if {max([$wire getDX], [$wire getDY]) < 2 * $dbu} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {M1 M2}} {
                lappend strap_layers $layer
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
item [expr {$strap_layers eq [dict get $target supply_layers]}] layers/power_straps "straps on $strap_layers"

# ============================================================================
# Scan chains
# ============================================================================
# The next flop on a chain: the first scan input reached from a net through
# buffers and inverters only, searched breadth first, since repair may share
# a buffer tree between the chain and the functional fanout. Also says
# whether a scan_out port hangs on that tree.
proc scan_next_flop {net seen} {
    set nets [list $net]
    set visited {}
    set reaches_out 0
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set following {}
        foreach current $nets {
            if {[dict exists $visited [$current getName]]} continue
            dict set visited [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    set reaches_out 1
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} continue
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                    return [list $inst $reaches_out]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend following $output
                    }
                }
            }
        }
        set nets $following
    }
    return [list NULL $reaches_out]
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[string match DFF* $master]} {
        incr plain_flops
    }
}
if {$scan_flops == 0} {
    item 0 scan/chains "no scan flops ($plain_flops plain flops)"
} else {
    item [expr {$plain_flops == 0}] scan/all_flops "$plain_flops flip-flops without scan"

    # Follow each chain from its scan_in port through SI, the flop outputs
    # and any buffers or inverters that repair put on the chain
    set longest 0
    set mixed {}
    set open_chains {}
    set chained 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        set clocks {}
        set seen {}
        set reaches_out 0
        while {$net ne "NULL"} {
            foreach bterm_out [$net getBTerms] {
                if {[string match scan_out* [$bterm_out getName]]} {
                    set reaches_out 1
                }
            }
            lassign [scan_next_flop $net $seen] flop reaches
            if {$reaches} {
                set reaches_out 1
            }
            if {$flop eq "NULL"} break
            dict set seen [$flop getName] 1
            incr length
            set clock_net [[$flop findITerm CLK] getNet]
            if {$clock_net ne "NULL"} {
                dict set clocks [$clock_net getName] 1
            }
            set output [$flop findITerm QN]
            if {$output eq "NULL"} {
                set output [$flop findITerm Q]
            }
            set net [$output getNet]
        }
        incr chained $length
        set longest [expr {max($longest, $length)}]
        if {[dict size $clocks] > 1} {
            lappend mixed [$bterm getName]
        }
        if {$length > 0 && !$reaches_out} {
            lappend open_chains [$bterm getName]
        }
    }
    item [expr {$longest <= [dict get $target chain_max]}] scan/chain_length "longest $longest flops"
    item [expr {$chained == $scan_flops}] scan/flops_on_chains "$chained of $scan_flops scan flops reached from the scan_in ports"
    item [expr {[llength $open_chains] == 0}] scan/chain_ends "chains that reach no scan_out port: [llength $open_chains] $open_chains"
    note scan/chain_clocks "chains over more than one clock net (gated branches count apart): $mixed"
}

if {$failed} {
    puts "FLOORPLAN FAIL"
    exit 1
}
puts "FLOORPLAN PASS"
