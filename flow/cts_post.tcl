# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clock pins, trunk rule and repair after the tree
# ----------------------------------------------------------------------------

# Cells of a clock tree by master name: buffers keep the net's function,
# inverters and gates change it
set ::tree_buffers {^(BUF|HB)}
set ::tree_cells   {^(BUF|HB|INV|CKINV|ICG)}

# Nets of the tree below a clock net, through the cells that match
proc clock_tree_nets {net cells} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp $cells [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend found {*}[clock_tree_nets [$output getNet] $cells]
            }
        }
    }
    return $found
}

# A leaf net clocks at least one register or block
proc is_clock_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![regexp $::tree_cells [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc driver_location {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [lrange [$driver getAvgXY] 1 2]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set block [ord::get_db_block]
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend roots [$block findNet [get_full_name $source]]
    }
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# clock.tcl took them off the tree. Each gets a leaf buffer of its own, fed
# like the nearest leaf buffer among the buffered copies of its own clock
# net (never past a gate), so that it keeps the registers' latency. Two SRAM
# pins that joined a leaf of 16 registers were clocked 117 ps after the
# earliest register (lane tree report, run R28). The buffer stands on the
# way from that leaf buffer to the pin, at most macro_reach from the leaf
# buffer and no nearer the pin than macro_keep: beside the leaf buffer, a
# window bank SRAM 73.6 um away was clocked 26 ps after the lane's latest
# register (run R31), and one placed at the pin of the 64x28 landed in a
# short row under it and dropped 1.65% on VSS (run R28).
set dbu          [$block getDbUnitsPerMicron]
set macro_reach  [expr {40.0 * $dbu}]
set macro_keep   [expr {15.0 * $dbu}]
if {![info exists ::macro_clock_pins]} {
    set ::macro_clock_pins {}
}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] valid x y

    set leaves {}
    foreach net [clock_tree_nets [$block findNet $net_name] $::tree_buffers] {
        if {[is_clock_leaf $net]} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        set leaves [list [$block findNet $net_name]]
    }

    set nearest ""
    set best 1e30
    foreach net $leaves {
        lassign [driver_location $net] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }

    set driver [net_driver $nearest]
    if {$driver eq ""} {
        $iterm connect $nearest
        puts [format "cts_post.tcl: %s/%s on %s, driver %.1f um away" $inst_name $pin_name \
            [$nearest getName] [expr {$best / double($dbu)}]]
        continue
    }

    set leaf_buffer [$driver getInst]
    set parent ""
    foreach term [$leaf_buffer getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"} {
            set parent [$term getNet]
        }
    }
    set buffer_name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_out"]
    $output setSigType CLOCK
    lassign [driver_location $nearest] driver_x driver_y
    set step [expr {min($macro_reach, max(0.0, $best - $macro_keep))}]
    set fraction [expr {$best > 0 ? $step / double($best) : 0.0}]
    $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction)}] \
        [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
        switch [$term getIoType] {
            INPUT  { $term connect $parent }
            OUTPUT { $term connect $output }
        }
    }
    $iterm connect $output
    puts [format "cts_post.tcl: %s/%s on its own %s from %s, nearest leaf driver %.1f um away, buffer %.1f um from it" \
        $inst_name $pin_name [[$leaf_buffer getMaster] getName] [$parent getName] [expr {$best / double($dbu)}] \
        [expr {$step / double($dbu)}]]
}

# ============================================================================
# Registers on upper tree nets
# ============================================================================
# The tree builder hangs a few registers on a net that also feeds further
# buffers, a level above their neighbours' leaves. summary.state_q[2] so
# sat on a level-one net of the port register branch, 66.6 ps before the
# registers' mean at SS (run R33, port skew). Each such register moves to
# the nearest leaf net below that net.
proc loaded_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp $::tree_buffers [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
            lappend found $output
        }
    }
    return $found
}

set moved 0
foreach root $roots {
    foreach net [lsort -unique [clock_tree_nets $root $::tree_cells]] {
        set below [loaded_buffers $net]
        if {[llength $below] < 2} {
            continue
        }
        set registers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] eq "INPUT" && ![$master isBlock] && ![regexp $::tree_cells [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {![llength $registers]} {
            continue
        }
        set leaves {}
        foreach child $below {
            foreach leaf [clock_tree_nets $child $::tree_buffers] {
                if {[is_clock_leaf $leaf] && [net_driver $leaf] ne ""} {
                    lappend leaves $leaf
                }
            }
        }
        foreach iterm $registers {
            lassign [$iterm getAvgXY] valid x y
            set nearest ""
            set best 1e30
            foreach leaf $leaves {
                lassign [driver_location $leaf] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $leaf
                }
            }
            if {$nearest eq ""} {
                continue
            }
            $iterm connect $nearest
            incr moved
            puts [format "cts_post.tcl: %s/%s from %s to leaf %s, driver %.1f um away" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$nearest getName] \
                [expr {$best / double($dbu)}]]
        }
    }
}
puts "cts_post.tcl: $moved registers moved from upper tree nets to leaves"

# ============================================================================
# Root register branch
# ============================================================================
# In the lane, the tree builder balances the root's own registers (the port
# registers) against the gated groups with a chain of delay buffers, and
# overshoots: 15 buffers put them 85 ps after the registers' mean arrival at
# FF, from which the port budgets count (run R32's first tree). Buffers come
# off the chain's end until the branch's mean lies a lead before the mean
# over all registers. The port inputs' hold at FF sets the lead: their
# minimum delay counts from the mean, and each hold buffer costs three
# times its FF delay in setup at SS. With the branch on the mean, the tree
# step put up to six hold buffers on port inputs and read -42 ps of setup
# (R34's first tree), against +14.8 ps with this lead (R33). The estimate
# misses the routed branch by 20 to 60 ps (runs R32 and R33), so the
# repair stage sets the chain again from the extracted wires (eco.tcl).
set root_register_lead 60.0

proc register_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $::tree_buffers [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[register_clock_pins $output]
            }
        } elseif {![regexp $::tree_cells [[$inst getMaster] getName]]} {
            lappend found [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

if {[info exists ::root_register_net]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Delay buffer chain from the root net
    set chain {}
    set net [$block findNet $::root_register_net]
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] eq "INPUT" && [string match delaybuf_* [$inst getName]]} {
                set next $inst
            }
        }
        if {$next eq ""} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }

    if {[llength $chain] > 1} {
        set branch_pins [register_clock_pins $net]
        set all_pins    [all_registers -clock_pins]
        set branch_mean [mean_arrival $branch_pins]
        set all_mean    [mean_arrival $all_pins]
        set first_out   [get_property [sta::find_pin "[[lindex $chain 0] getName]/Y"] arrival_max_rise]
        set last_out    [get_property [sta::find_pin "[[lindex $chain end] getName]/Y"] arrival_max_rise]
        set step        [expr {($last_out - $first_out) / ([llength $chain] - 1)}]
        set excess      [expr {$branch_mean - $all_mean}]
        set remove      [expr {$step > 0 ? min([llength $chain], max(0, int(round(($excess + $root_register_lead) / $step)))) : 0}]
        if {$remove > 0} {
            if {$remove == [llength $chain]} {
                set keep_net [$block findNet $::root_register_net]
            } else {
                set keep_net [[[lindex $chain end-$remove] findITerm Y] getNet]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    $iterm connect $keep_net
                }
            }
            set outputs {}
            foreach inst [lrange $chain end-[expr {$remove - 1}] end] {
                lappend outputs [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
            }
            foreach output $outputs {
                if {[llength [$output getITerms]] == 0} {
                    odb::dbNet_destroy $output
                }
            }
            estimate_parasitics -placement
        }
        puts [format "cts_post.tcl: root registers %.1f ps after the mean of %d registers, %d of %d delay buffers of %.1f ps removed, now %.1f ps" \
            $excess [llength $all_pins] $remove [llength $chain] $step \
            [expr {[mean_arrival $branch_pins] - [mean_arrival $all_pins]}]]
    }
}

# ============================================================================
# Repair against the built tree
# ============================================================================
# The SDC is read again so that the port budgets count from the tree's mean
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# ============================================================================
# Trunk rule
# ============================================================================
# Nets that clock no register (root, gate inputs, upper buffer levels) take
# double spacing on the two top routing layers, where global routing keeps
# them (route_global.tcl). Their width stays the default: the kit's width
# tables on M5 to M7 allow only the default width and steps of 0.096 um or
# more (0.12 on M5, 0.16 on M6 and M7), and with double width the detailed
# router left thousands of non-rectangular shapes ("Rect Only") on M5 and
# M6. A net on a block pin keeps the default rule: the lane's clock pin lies
# on the die edge, where a wider keep-out cannot reach it (DRT-0255).
set tech       [ord::get_db_tech]
set top_level  [$block getMaxRoutingLayer]
set trunk_low  [[$tech findRoutingLayer [expr {$top_level - 1}]] getName]
set trunk_high [[$tech findRoutingLayer $top_level] getName]
create_ndr -name clock_trunk \
    -spacing [list $trunk_low *2 $trunk_high *2]

set trunk  0
set leaves 0
set pins   0
foreach root $roots {
    foreach net [lsort -unique [clock_tree_nets $root $::tree_cells]] {
        if {[is_clock_leaf $net]} {
            incr leaves
        } elseif {[llength [$net getBTerms]]} {
            incr pins
        } else {
            $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
            incr trunk
        }
    }
}
puts "cts_post.tcl: clock_trunk rule on $trunk trunk nets, default rule on $pins pin nets and $leaves leaf nets"

# Figures of the tree after repair
foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene
    report_clock_skew -setup -scenes $scene
    report_clock_skew -hold -scenes $scene
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
