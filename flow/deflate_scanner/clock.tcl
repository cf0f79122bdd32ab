# ----------------------------------------------------------------------------
# clock.tcl  Top clock trunks, trees and skew against the lanes
# ----------------------------------------------------------------------------

# Clock wire estimate
# The platform's clock wire (51 ohm/um) is far above the M6 trunk's
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set ::trunk_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set ::trunk_reach  [expr {round(60 * $dbu)}]
set group_master   [$db findMaster BUFx4_ASAP7_75t_L]
set group_span     [expr {round(40 * $dbu)}]
set group_load     240
set ::clock_sinks_script [file join [file dirname [file dirname [file normalize [info script]]]] clock_sinks.tcl]

# Tree builder settings. The tree's own non-default rule is left off, since
# repair after the tree then stops (ODB-0445); cts_post.tcl gives the trunk
# its rule. A second run of the tree builder in one session stops in its
# characterization (CTS-0065) unless -wire_unit is given.
set tree_args [list \
    -sink_clustering_enable \
    -sink_clustering_size          20 \
    -sink_clustering_max_diameter  40 \
    -macro_clustering_size         4 \
    -macro_clustering_max_diameter 60 \
    -buf_list                      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf                      BUFx12_ASAP7_75t_L \
    -balance_levels \
    -apply_ndr                     none \
    -wire_unit                     20]

# ============================================================================
# Procedures
# ============================================================================
# A placed clock buffer driving a new net. The net takes the suffix _net,
# since a netlist or SPEF reader takes a net named like an instance for it.
proc ::clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Repeaters at most trunk_reach apart on a straight run; returns the far net
proc ::clock_run {name from_x from_y to_x to_y input} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count  [expr {int(ceil($length / double($::trunk_reach)))}]
    set net    $input
    for {set step 1} {$step < $count} {incr step} {
        set x   [expr {$from_x + ($to_x - $from_x) * $step / double($count)}]
        set y   [expr {$from_y + ($to_y - $from_y) * $step / double($count)}]
        set net [clock_buffer $::trunk_master "${name}_$step" $x $y $net]
    }
    return $net
}

# Symmetric tree along the spine to the lane pin columns, halved down to
# one tap for each column. Each lane pin gets a buffer of its own at the
# spine's edge, so that the tap's run across the spine drives buffers only
# and takes the trunk layers in global routing, which gives a net into a
# block's clock pin the signal layers (the taps of R32's top crossed the
# spine on M5 and M3, 27 um each).
proc ::lane_tree {name x y input columns taps} {
    if {[llength $columns] == 1} {
        set column [lindex $columns 0]
        set net    [clock_run $name $x $y $column $y $input]
        set net    [clock_buffer $::trunk_master "${name}_tap" $column $y $net]
        set index  0
        foreach iterm [dict get $taps $column] {
            set box    [$iterm getBBox]
            set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
            set height [$::trunk_master getHeight]
            set gap    [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
            set pin_buffer_y [expr {$pin_y < $y ? $pin_y + $gap : $pin_y - $gap - $height}]
            $iterm connect [clock_buffer $::trunk_master "${name}_pin$index" $column $pin_buffer_y $net]
            incr index
        }
        return
    }
    set half [expr {[llength $columns] / 2}]
    foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] side {w e} {
        set centre [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        set net    [clock_run "${name}$side" $x $y $centre $y $input]
        set net    [clock_buffer $::trunk_master "${name}${side}_branch" $centre $y $net]
        lane_tree "${name}$side" $centre $y $net $part $taps
    }
}

# Chain of delay buffers in front of one input pin
proc ::delay_pin {iterm count name} {
    lassign [$iterm getAvgXY] valid x y
    set net [$iterm getNet]
    for {set step 1} {$step <= $count} {incr step} {
        set net [clock_buffer $::delay_master "${name}_$step" $x $y $net]
    }
    $iterm connect $net
}

# Register pins below a net, through buffers
proc ::tree_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            lappend found $iterm
        } elseif {[set output [[$inst findITerm Y] getNet]] ne "NULL"} {
            lappend found {*}[tree_registers $output]
        }
    }
    return $found
}

# Late rising arrival; with both corners loaded, the slow corner's
proc ::pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Mean late arrival of a list of pins
proc ::mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / max(1, [llength $iterms])}]
}

# Target arrival of a clock's registers, and each group's mean register
# arrival. With lanes, the target is their mean pin arrival plus their
# insertion; without, the latest group.
proc ::clock_balance {clock} {
    set arrivals {}
    foreach pin [dict get $clock groups] {
        set inst   [$pin getInst]
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        lappend arrivals [mean_arrival [tree_registers [[$inst findITerm $output] getNet]]]
    }
    set lanes [dict get $clock lanes]
    if {![llength $lanes]} {
        return [list [tcl::mathfunc::max {*}$arrivals] $arrivals]
    }
    return [list [expr {[mean_arrival $lanes] + [dict get $clock insertion]}] $arrivals]
}

# ============================================================================
# Lane insertion
# ============================================================================
# A lane's insertion is the mean arrival over its registers and SRAMs after
# its clock pin, each SRAM one sink among about 15,000, so the SRAMs move it
# by less than 0.1 ps. It is read in sta at the slow corner from the netlist
# and SPEF beside the lane's timing view (flow/clock_sinks.tcl), with the
# slew that the tree gives the lane pins. The view holds only the earliest
# and the latest sink, and on R33's lane their midpoint (375.3 ps) lay
# 17.9 ps before the mean (393.2 ps at SS with an ideal pin slew).
proc ::lane_insertion {cell pin transition} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    if {$lib_cell eq ""} {
        utl::error FLW 954 "clock.tcl: no timing view of $cell"
    }
    set views [file dirname [get_property $lib_cell filename]]
    set sta   [expr {[info exists ::env(OPENSTA_EXE)] && $::env(OPENSTA_EXE) ne "" ? $::env(OPENSTA_EXE) : "sta"}]
    set ::env(SINKS_NETLIST)    [file join $views $cell.v]
    set ::env(SINKS_SPEF)       [file join $views $cell.spef]
    set ::env(SINKS_TOP)        $cell
    set ::env(SINKS_CORNER)     SS
    set ::env(SINKS_CLOCK)      $pin
    set ::env(SINKS_TRANSITION) $transition
    if {[catch {exec $sta -no_init -no_splash -threads 1 -exit $::clock_sinks_script 2>@1} output]
        || ![regexp -line {^sinks SS all\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $output -> count earliest mean latest]} {
        utl::error FLW 955 "clock.tcl: no sink window of $cell/$pin: [lindex [regexp -all -inline -line {^SINKS FAIL.*$} $output] 0]"
    }
    foreach line [regexp -all -inline -line {^sinks .*$} $output] {
        utl::info FLW 957 "clock.tcl: $cell $line"
    }
    return $mean
}

# ============================================================================
# Trunks
# ============================================================================
# Every register hangs below a group input: a clock gate (gates.tcl gave
# each gate copies beside its registers), or a buffer for a group of
# ungated registers. The tree builder makes the tree below each input; the
# trunk above them is built here. Its root stands at the centre of what it
# clocks and is fed from the clock port by repeaters on M6. The core root is
# the spine centre, between the lane rows and midway along the lanes' clock
# pins. It drives a symmetric tree to the lane pins, one tap for each pair
# of pins facing each other across the spine, and beside it the top branch
# to the group inputs.
set clocks    {}
set tree_nets {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        set net  [$port getNet]

        set lanes   {}
        set groups  {}
        set ungated {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            lassign [$iterm getAvgXY] valid x y
            if {[$master isBlock]} {
                lappend lanes [list $x $y $iterm]
            } elseif {[string match ICG* [$master getName]]} {
                lappend groups $iterm
                lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
            } else {
                lappend ungated [list $x $y $iterm]
            }
        }

        # Ungated register groups along x, as gates.tcl splits a gate's
        set split {}
        set group {}
        foreach sink [lsort -integer -index 0 $ungated] {
            if {[llength $group] && ([lindex $sink 0] - [lindex $group 0 0] > $group_span || [llength $group] >= $group_load)} {
                lappend split $group
                set group {}
            }
            lappend group $sink
        }
        if {[llength $group]} {
            lappend split $group
        }
        set index 0
        foreach group $split {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                set sum_x [expr {$sum_x + [lindex $sink 0]}]
                set sum_y [expr {$sum_y + [lindex $sink 1]}]
            }
            set group_net [clock_buffer $group_master ${name}_group$index \
                [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $net]
            foreach sink $group {
                [lindex $sink 2] connect $group_net
            }
            lappend groups    [[$block findInst ${name}_group$index] findITerm A]
            lappend tree_nets $group_net
            incr index
        }

        # Root
        set points [expr {[llength $lanes] ? $lanes : [lmap pin $groups {lrange [$pin getAvgXY] 1 2}]}]
        set xs     [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys     [lsort -integer [lmap point $points {lindex $point 1}]]
        set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
        set root_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
        set port_box [$port getBBox]
        set feed     [clock_run ${name}_feed [$port_box xCenter] [$port_box yCenter] $root_x $root_y $net]
        set root     [clock_buffer $::trunk_master ${name}_root $root_x $root_y $feed]

        # Lane branch
        if {[llength $lanes]} {
            set taps [dict create]
            foreach sink $lanes {
                dict lappend taps [lindex $sink 0] [lindex $sink 2]
            }
            set lane_root [clock_buffer $::trunk_master ${name}_lane $root_x $root_y $root]
            lane_tree ${name}_lane $root_x $root_y $lane_root [lsort -integer [dict keys $taps]] $taps
        }

        # Top branch
        set top [clock_buffer $::trunk_master ${name}_top $root_x $root_y $root]
        foreach pin $groups {
            $pin connect $top
        }
        lappend tree_nets $top
        lappend clocks [dict create name $name lanes [lmap sink $lanes {lindex $sink 2}] \
            groups $groups insertion 0]
    }
}
set tree_nets [lmap net $tree_nets {$net getName}]
utl::info FLW 951 "clock.tcl: [llength $tree_nets] nets for the tree builder"

# ============================================================================
# Trees below the trunks
# ============================================================================
# The top branch's tree spans the spine, and its long wires broke the
# clock transition limit until repeated
clock_tree_synthesis {*}$tree_args -clk_nets $tree_nets
repair_clock_nets

# ============================================================================
# Balance
# ============================================================================
# The tree builder ignores clock latency set on pins, so the arrivals are
# read here, after legalization, and evened out by delay buffers. The core
# clock's top branch first gets the delay that all its groups share, so
# that the top's registers follow the lane pins by the lanes' insertion.
# Where a group is already late, the lane branch is delayed instead. Each
# group input then gets its remainder in whole buffers, in two rounds.
# The derates come off while the arrivals are read, as in flat timing,
# and go back on at the end. The tree of commit 60d2537, balanced with
# them on the view's midpoint, put the top's register mean 50.8 ps before
# the lanes' sink mean (SS, no derates), of which about 26 ps came from
# the derates.
set_propagated_clock [all_clocks]
unset_timing_derate
set step_guess 20.0
set steps [dict create]

detailed_placement
estimate_parasitics -placement
set clocks [lmap clock $clocks {
    set lanes [dict get $clock lanes]
    if {[llength $lanes]} {
        set slews [lmap iterm $lanes {
            get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise
        }]
        set lane_pin [lindex $lanes 0]
        dict set clock insertion [lane_insertion [[[$lane_pin getInst] getMaster] getName] \
            [[$lane_pin getMTerm] getName] [expr {[tcl::mathfunc::max {*}$slews]}]]
    }
    set clock
}]
foreach clock $clocks {
    set name [dict get $clock name]
    lassign [clock_balance $clock] target arrivals
    set shared [expr {max(0, int(($target - [tcl::mathfunc::max {*}$arrivals]) / $step_guess))}]
    if {$shared > 0} {
        delay_pin [[$block findInst ${name}_top] findITerm A] $shared ${name}_top_delay
    }
    dict set steps $name [list $shared $arrivals]
}

detailed_placement
estimate_parasitics -placement
foreach clock $clocks {
    set name [dict get $clock name]
    lassign [clock_balance $clock] target arrivals
    lassign [dict get $steps $name] shared before

    # Buffer delay from the groups that the shared buffers moved. On R32's
    # lane one group did not move, and a step read from it alone was zero.
    set moved {}
    foreach now $arrivals then $before {
        if {$now - $then > 1.0} {
            lappend moved [expr {($now - $then) / $shared}]
        }
    }
    set step $step_guess
    if {$shared > 0 && [llength $moved]} {
        set step [lindex [lsort -real $moved] [expr {[llength $moved] / 2}]]
    }
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]
    set lane_delay 0
    if {[llength [dict get $clock lanes]] && $late > $step / 2} {
        set lane_delay [expr {int(round($late / $step))}]
        delay_pin [[$block findInst ${name}_lane] findITerm A] $lane_delay ${name}_lane_delay
    }
    dict set steps $name $step
    utl::info FLW 952 [format "clock.tcl: %s insertion %.1f ps, %d shared and %d lane delay buffers of %.1f ps" \
        $name [dict get $clock insertion] $shared $lane_delay $step]
}

set trims 0
foreach round {1 2} {
    detailed_placement
    estimate_parasitics -placement
    foreach clock $clocks {
        set step [dict get $steps [dict get $clock name]]
        lassign [clock_balance $clock] target arrivals
        foreach pin [dict get $clock groups] arrival $arrivals {
            set count [expr {int(round(($target - $arrival) / $step))}]
            if {$count > 0} {
                delay_pin $pin $count "[[$pin getInst] getName]_delay$round"
                incr trims $count
            }
        }
    }
}

# Register window of each clock
detailed_placement
estimate_parasitics -placement
foreach clock $clocks {
    lassign [clock_balance $clock] target arrivals
    set registers {}
    foreach pin [dict get $clock groups] {
        set inst   [$pin getInst]
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        lappend registers {*}[lmap iterm [tree_registers [[$inst findITerm $output] getNet]] {pin_arrival $iterm}]
    }
    set sum 0.0
    foreach value $registers {
        set sum [expr {$sum + $value}]
    }
    utl::info FLW 953 [format "clock.tcl: %s group means at %.1f to %.1f ps, %d registers at %.1f, mean %.1f, %.1f ps against %.1f" \
        [dict get $clock name] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $registers] \
        [tcl::mathfunc::min {*}$registers] [expr {$sum / [llength $registers]}] [tcl::mathfunc::max {*}$registers] $target]
}
utl::info FLW 956 "clock.tcl: $trims trim buffers"
source [file join $::env(CONSTRAINTS_DIR) long_life.tcl]

# The stage's own run of the tree builder finds these nets built, leaves
# them (CTS-0105) and ends without a clock net (CTS-0083)
set ::env(CTS_ARGS) [concat $tree_args [list -clk_nets $tree_nets]]
