# ----------------------------------------------------------------------------
# route_detail.tcl  Top clock tree nets repeated before detailed routing
# ----------------------------------------------------------------------------
# The detailed-route stage sources this file at the top (PRE_DETAIL_ROUTE_TCL,
# flow/backend.mk) on the global route, before the router starts.
#
# The tree builder spread the register tree of the top's core clock over
# the whole spine: its root net ran 134 um each way to four buffers, and
# each of those drove eleven to thirteen group inputs over up to 136 um
# (run R53's top, detailed route). On that route's extraction their loads
# read up to 88.4 ps at SS, against the clock limit of 70 ps at every
# corner (design specification, section 5.2); on R51's final top the same
# nets read up to 105.4 ps on the sign-off command's extraction. Such nets
# are long, not heavily loaded, so copies of the driver beside it (the
# lane's split) leave their wires as long. Here each tree net whose clock
# pins read over its target on the global route's estimate has its loads
# cut into groups of at most group_span, as the split does, and then:
#
#   - where every group's centre lies within near_span of the driver, the
#     net is one of many loads: the driver gets copies beside it, fed from
#     its own input, one group each (flow/clock_split.tcl's tree split);
#   - else every group gets a repeater of the driver's size midway between
#     the driver and the group's centre, driven by the net. Each load thus
#     gains one stage and each wire about half its length;
#   - a clock port over the target gets a buffer next to its pin.
#
# A repeated net delays everything below it by about one buffer, less the
# wire delay that it saves. The top's registers are balanced against the
# lanes' sinks (clock.tcl), so the shift of the registers' mean arrival
# against the lane pins' is read before and after on the router's estimate,
# and the shared delay chain ahead of the clock's top branch loses (or
# gains) the buffers that come nearest to it.
#
# The stage then routes every net from the updated guides, and the repair
# stage after it times the new nets from their routed wires.
set route_detail_dir [file dirname [file normalize [info script]]]
source $::env(FASTROUTE_TCL)
source [file join $route_detail_dir route_global.tcl]
source [file join $route_detail_dir .. clock_split.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

set repeat_settings [dict create \
    tool       route_detail.tcl \
    tree_slew  [expr {[info exists ::env(REPEAT_TREE_SLEW)]  ? $::env(REPEAT_TREE_SLEW)  : 55.0}] \
    group_span [expr {[info exists ::env(REPEAT_GROUP_SPAN)] ? $::env(REPEAT_GROUP_SPAN) : 40.0}] \
    near_span  [expr {[info exists ::env(REPEAT_NEAR_SPAN)]  ? $::env(REPEAT_NEAR_SPAN)  : 30.0}] \
    prefix     drt_clock]

# ============================================================================
# Arrivals
# ============================================================================
# Late rising arrival at the slow corner on the router's estimate: mean
# over each clock's register clock pins in the top and over the lanes'
# clock pins
proc repeat_arrivals {} {
    set result [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set top_sum 0.0
        set top_count 0
        set lane_sum 0.0
        set lane_count 0
        foreach pin [all_registers -clock_pins -clock $clock] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival > 1e6} {
                continue
            }
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                set lane_sum [expr {$lane_sum + $arrival}]
                incr lane_count
            } else {
                set top_sum [expr {$top_sum + $arrival}]
                incr top_count
            }
        }
        dict set result $name [list \
            [expr {$top_count ? $top_sum / $top_count : 0.0}] $top_count \
            [expr {$lane_count ? $lane_sum / $lane_count : 0.0}] $lane_count]
    }
    return $result
}

proc repeat_estimate {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# ============================================================================
# Repeaters
# ============================================================================
proc repeat_worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A new cell of the driver's master with a new output net that takes the
# original net's rule; its input goes to the given net
proc repeat_cell {master name input rule x y} {
    set block [ord::get_db_block]
    set cell   [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    if {$rule ne "NULL"} {
        $output setNonDefaultRule $rule
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
            $iterm connect $input
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            $iterm connect $output
        }
    }
    $cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $cell setPlacementStatus PLACED
    return [list $cell $output]
}

# Returns the added cells and the nets that were repeated or split
proc repeat_clock_nets {settings} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tool       [dict get $settings tool]
    set tree_slew  [dict get $settings tree_slew]
    set group_span [dict get $settings group_span]
    set near_span  [dict get $settings near_span]
    set prefix     [dict get $settings prefix]

    set added   {}
    set touched {}
    set count   0
    set candidates [split_candidates]
    foreach candidate $candidates {
        lassign $candidate net driver loads dummies kind
        if {$kind ne "tree"} {
            continue
        }
        set worst [repeat_worst_slew $loads]
        if {$worst <= $tree_slew} {
            continue
        }
        set rows {}
        foreach iterm $loads {
            lappend rows [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[split_xy $iterm]]
        }
        set groups [split_groups [lsort -index 0 $rows] [expr {$group_span * $dbu}]]
        foreach iterm $dummies {
            lassign [split_xy $iterm] x y
            set near 0
            set nearest 1e30
            set index 0
            foreach group $groups {
                lassign [split_group_centre $group] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $nearest} {
                    set nearest $d
                    set near $index
                }
                incr index
            }
            lset groups $near [concat [lindex $groups $near] \
                [list [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y dummy]]]
        }

        lassign [split_xy $driver] dx dy
        set far 0.0
        foreach group $groups {
            lassign [split_group_centre $group] cx cy
            set far [expr {max($far, (abs($cx - $dx) + abs($cy - $dy)) / double($dbu))}]
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set rule   [$net getNonDefaultRule]
        set input  ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            error "$tool: the driver [$inst getName] of [$net getName] has no input net"
        }

        if {$far <= $near_span} {
            if {[llength $groups] < 2} {
                puts [format "%s: tree net %s, worst clock pin %.1f ps, one group within %.1f um: left" \
                    $tool [$net getName] $worst $near_span]
                continue
            }
            # Copies beside the driver; the driver keeps the first group
            foreach group [lrange $groups 1 end] {
                lassign [repeat_cell $master ${prefix}_$count $input $rule $dx $dy] cell output
                foreach load $group {
                    [sta::sta_to_db_pin [sta::find_pin [lindex $load 0]]] connect $output
                }
                lappend added $cell
                incr count
            }
            puts [format "%s: tree net %s, worst clock pin %.1f ps, %d groups within %.1f um of its driver: %d copies beside it" \
                $tool [$net getName] $worst [llength $groups] $far [expr {[llength $groups] - 1}]]
        } else {
            # A repeater midway to each group
            foreach group $groups {
                lassign [split_group_centre $group] cx cy
                set x [expr {($dx + $cx) / 2.0}]
                set y [expr {($dy + $cy) / 2.0}]
                lassign [repeat_cell $master ${prefix}_$count $net $rule $x $y] cell output
                foreach load $group {
                    [sta::sta_to_db_pin [sta::find_pin [lindex $load 0]]] connect $output
                }
                puts [format "%s: %s, %d loads, at %.1f %.1f um for a group centred at %.1f %.1f um" $tool \
                    [$cell getName] [llength $group] [expr {$x / $dbu}] [expr {$y / $dbu}] \
                    [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
                lappend added $cell
                incr count
            }
            puts [format "%s: tree net %s, worst clock pin %.1f ps, %d groups up to %.1f um from its driver: a repeater each" \
                $tool [$net getName] $worst [llength $groups] $far]
        }
        lappend touched [$net getName]
    }
    puts "$tool: [llength $touched] of [llength $candidates] clock nets repeated or split, [llength $added] cells"
    return [list $added $touched]
}

# A clock port whose loads read over the target gets a buffer of the
# driver copies' size next to its pin, which then drives the port's loads.
# The constraints drive each input from a BUFx2, and the clock port's first
# repeater stands up to 60 um in (clock.tcl): on R53's routed top that
# port read 68.7 ps at SS and its load 69.3 ps, after the register tree's
# repeats. Every sink of the clock gains the same stage.
proc repeat_clock_ports {settings} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set core_box [$block getCoreArea]
    set tool     [dict get $settings tool]
    set master   [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set added {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
                continue
            }
            set loads [$net getITerms]
            set worst [repeat_worst_slew $loads]
            if {![llength $loads] || $worst <= [dict get $settings tree_slew]} {
                continue
            }
            set box  [$bterm getBBox]
            set name "[dict get $settings prefix]_port_[$bterm getName]"
            set x [expr {min(max([$box xCenter], [$core_box xMin] + [$master getWidth] / 2), [$core_box xMax] - [$master getWidth] / 2)}]
            set y [expr {min(max([$box yCenter], [$core_box yMin] + [$master getHeight] / 2), [$core_box yMax] - [$master getHeight] / 2)}]
            lassign [repeat_cell $master $name $net [$net getNonDefaultRule] $x $y] cell output
            foreach iterm $loads {
                $iterm connect $output
            }
            lappend added $cell
            puts [format "%s: clock port %s, worst load %.1f ps, %d loads: %s at %.1f %.1f um" $tool \
                [$bterm getName] $worst [llength $loads] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    return $added
}

# ============================================================================
# Shared delay chain
# ============================================================================
# The chain of delay buffers ahead of a clock's top branch buffer
# (clock.tcl's delay_pin), from the branch buffer back
proc repeat_chain {clock} {
    set block [ord::get_db_block]
    set chain {}
    set inst  [$block findInst ${clock}_top]
    if {$inst eq "NULL"} {
        return {}
    }
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp "^${clock}_top_delay" [$driver getName]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

proc repeat_pin_arrival {inst term} {
    return [get_property [sta::find_pin "[$inst getName]/$term"] arrival_max_rise]
}

# ============================================================================
# Run
# ============================================================================
repeat_estimate
set before [repeat_arrivals]

global_route -start_incremental
lassign [repeat_clock_nets $repeat_settings] repeat_added repeat_touched
set repeat_ports [repeat_clock_ports $repeat_settings]
lappend repeat_added {*}$repeat_ports
split_legalize $repeat_added route_detail.tcl
global_route -end_incremental

if {[llength $repeat_added]} {
    repeat_estimate
    set after [repeat_arrivals]
    set worst 0.0
    foreach name $repeat_touched {
        set net [[ord::get_db_block] findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        set worst [expr {max($worst, [repeat_worst_slew $loads])}]
    }
    foreach cell $repeat_added {
        set loads {}
        foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        set worst [expr {max($worst, [repeat_worst_slew $loads])}]
    }
    puts [format "route_detail.tcl: worst clock pin on the repeated nets now %.1f ps" $worst]

    # Balance against the lanes
    set trims {}
    dict for {clock row} $after {
        lassign [dict get $before $clock] top_before top_count lane_before lane_count
        lassign $row top_after top_count lane_after lane_count
        set shift [expr {($top_after - $top_before) - ($lane_after - $lane_before)}]
        puts [format "route_detail.tcl: %s registers %.1f to %.1f ps (%d pins), lane pins %.1f to %.1f ps (%d pins): %+.1f ps against the lanes" \
            $clock $top_before $top_after $top_count $lane_before $lane_after $lane_count $shift]
        set chain [repeat_chain $clock]
        if {$lane_count == 0 || [llength $chain] < 2} {
            continue
        }
        set step [expr {[repeat_pin_arrival [lindex $chain end] Y] - [repeat_pin_arrival [lindex $chain end-1] Y]}]
        set change [expr {$step > 0 ? int(round($shift / $step)) : 0}]
        set change [expr {min($change, [llength $chain] - 1)}]
        puts [format "route_detail.tcl: %s shared chain of %d buffers of %.1f ps: %+d" $clock [llength $chain] $step [expr {-$change}]]
        if {$change != 0} {
            lappend trims $clock $change
        }
    }
    if {[llength $trims]} {
        set block [ord::get_db_block]
        global_route -start_incremental
        set moved {}
        foreach {clock change} $trims {
            set chain  [repeat_chain $clock]
            set branch [[$block findInst ${clock}_top] findITerm A]
            for {set index 0} {$index < $change} {incr index} {
                set last   [lindex $chain end]
                set output [[$last findITerm Y] getNet]
                $branch connect [[$last findITerm A] getNet]
                odb::dbInst_destroy $last
                odb::dbNet_destroy $output
                set chain [lrange $chain 0 end-1]
            }
            for {set index 0} {$index < -$change} {incr index} {
                set last [lindex $chain end]
                lassign [$last getLocation] x y
                lassign [repeat_cell [$last getMaster] ${clock}_top_delay_drt$index [$branch getNet] \
                    [[$branch getNet] getNonDefaultRule] [expr {$x + [[$last getMaster] getWidth] / 2}] \
                    [expr {$y + [[$last getMaster] getHeight] / 2}]] cell output
                $branch connect $output
                lappend chain $cell
                lappend moved $cell
            }
        }
        split_legalize $moved route_detail.tcl
        global_route -end_incremental
        repeat_estimate
        dict for {clock row} [repeat_arrivals] {
            lassign [dict get $before $clock] top_before top_count lane_before lane_count
            lassign $row top_after top_count lane_after lane_count
            puts [format "route_detail.tcl: %s registers now %+.1f ps against the lanes' shift" $clock \
                [expr {($top_after - $top_before) - ($lane_after - $lane_before)}]]
        }
    }
}
