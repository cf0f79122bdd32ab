# ----------------------------------------------------------------------------
# eco.tcl  Hold and transition repair on the routed database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] wire_census.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spef  $::env(RESULTS_DIR)/5_4_eco.spef
set first_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# ============================================================================
# Margins
# ============================================================================
# Sign-off read the lane's hold 4 to 5 ps better than this session's
# extraction (run R32), and setup a few ps worse. The transition margin
# covers the coupling that sign-off's extraction adds.
set hold_target  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 5}]
set setup_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set slew_target  [expr {[info exists ::env(ECO_SLEW_LIMIT)]   ? $::env(ECO_SLEW_LIMIT)   : 135}]
set hold_cell    BUFx2_ASAP7_75t_R
set slew_cell    BUFx4_ASAP7_75t_L

# ============================================================================
# Timing on the routed wires
# ============================================================================
# The SDC is read after the parasitics, so that the port budgets count from
# the routed mean arrival, as in sign-off, and the parasitics again after
# it, since a load set later is timed wrongly until they are read.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc eco_read_timing {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC_FILE)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {title} {
    puts "eco.tcl: $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -violators
}

eco_extract $first_spef
eco_read_timing $first_spef
eco_report "before repair"

# The global router records the nets that the edits below touch, and
# routes only those again at the end
remove_fillers
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# ============================================================================
# Port register branch
# ============================================================================
# The lane's port registers hang on the root buffer's delay chain
# (clock.tcl, cts_post.tcl), whose length the tree step set from placement
# estimates, 20 to 60 ps off the routed branch (runs R32 and R33). Here the
# chain's end buffers come off, or new ones go on, until the branch's mean
# arrival at the slow corner lies within half a buffer of its target before
# the mean over all registers, from which sign-off counts the port skew
# (58.8 ps either way). The target keeps the port inputs' hold as the tree
# step planned it: R33's routed branch, 25 ps before the mean with its
# registers 14 to 41 ps before it, met hold and setup at every corner.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^(delaybuf_|eco_delay_)} [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

proc branch_clock_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[branch_clock_pins $output]
            }
        } elseif {![regexp {^(INV|ICG)} $master]} {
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

set branch_lead 25.0
set chain_root [$block findNet core_clk_root]
set chain {}
if {$chain_root ne "NULL"} {
    set net $chain_root
    while {[set next [chain_next $net]] ne ""} {
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
}
if {[llength $chain] > 1} {
    set branch_end  $net
    set branch_pins [branch_clock_pins $branch_end]
    set all_pins    [all_registers -clock_pins]
    set step [expr {[get_property [sta::find_pin "[[lindex $chain end] getName]/Y"] arrival_max_rise] -
                    [get_property [sta::find_pin "[[lindex $chain end-1] getName]/Y"] arrival_max_rise]}]
    set excess [expr {[mean_arrival $branch_pins] - [mean_arrival $all_pins] + $branch_lead}]
    set change [expr {$step > 0 ? int(round($excess / $step)) : 0}]
    set change [expr {min($change, [llength $chain] - 1)}]
    set ::branch_change $change
    puts [format "eco.tcl: port register branch %.1f ps from the mean of %d registers (latest corner), target -%.1f ps, %d pins, chain of %d buffers of %.1f ps" \
        [expr {$excess - $branch_lead}] [llength $all_pins] $branch_lead [llength $branch_pins] [llength $chain] $step]
    set master [[lindex $chain end] getMaster]
    for {set index 0} {$index < -$change} {incr index} {
        set last   [lindex $chain end]
        set buffer [odb::dbInst_create $block $master eco_delay_$index]
        set output [odb::dbNet_create $block eco_delay_net_$index]
        $output setSigType CLOCK
        foreach iterm [$branch_end getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                $iterm connect $output
            }
        }
        [$buffer findITerm A] connect $branch_end
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
        set branch_end $output
    }
    for {set index 0} {$index < $change} {incr index} {
        set last  [lindex $chain end]
        set input [[$last findITerm A] getNet]
        foreach iterm [$branch_end getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $branch_end
        set chain [lrange $chain 0 end-1]
        set branch_end $input
    }
    puts [format "eco.tcl: port register branch %+d buffers, now %.1f ps from the mean" [expr {-$change}] \
        [expr {[mean_arrival $branch_pins] - [mean_arrival $all_pins]}]]
}

# ============================================================================
# Block clock pins
# ============================================================================
# The top's tree reached the lanes' clock pins 19 ps apart at SS (run R36,
# without derates: the four inner lanes at 620.6 to 622.1 ps, the outer
# four at 636.3 to 639.6), and flat timing adds that spread to the lane's
# own window (96.4 ps from its earliest to its latest sink), which read
# 115.3 ps of core skew against 100. Buffers in front of the early pins
# alone left them 3.9 ps apart, since the smallest one adds 17 ps, and flat
# timing read 101.4 ps (run R37). Each pin therefore takes the size of its
# driving buffer and, if any, the buffer in front of it, out of the
# choices below, so that all pins come nearest one common arrival at the
# slow corner. Every choice is timed in place.
set block_pin_masters    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set block_driver_masters {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set block_clock_pin [expr {[info exists ::env(ECO_BLOCK_CLOCK_PIN)] ? $::env(ECO_BLOCK_CLOCK_PIN) : ""}]
set ::eco_resized {}
if {$block_clock_pin ne ""} {
    set block_name [expr {[info exists ::env(ECO_BLOCK_MASTER)] ? $::env(ECO_BLOCK_MASTER) : ""}]
    set db [ord::get_db]
    set clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $block_name} {
            set iterm [$inst findITerm $block_clock_pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco.tcl: [$inst getName] has no connected pin $block_clock_pin"
            }
            lappend clock_pins $iterm
        }
    }
    if {[llength $clock_pins] < 2} {
        error "eco.tcl: [llength $clock_pins] clock pins of $block_name instances, two or more expected"
    }
    proc block_pin_arrival {iterm} {
        return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }

    # Each pin's arrival for every driver size, without and with a buffer
    set choices {}
    set index 0
    foreach iterm $clock_pins {
        set input  [$iterm getNet]
        set driver ""
        foreach term [$input getITerms] {
            if {[$term getIoType] eq "OUTPUT"} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [llength [$input getITerms]] != 2} {
            error "eco.tcl: the net of [[$iterm getInst] getName]/$block_clock_pin is not one driving cell to the pin"
        }
        set original [[$driver getMaster] getName]
        set options {}
        foreach driver_master $block_driver_masters {
            $driver swapMaster [$db findMaster $driver_master]
            lappend options [list [block_pin_arrival $iterm] $driver_master ""]
        }
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $block_pin_masters 0]] eco_clock_$index]
        set output [odb::dbNet_create $block eco_clock_net_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        foreach driver_master $block_driver_masters {
            $driver swapMaster [$db findMaster $driver_master]
            foreach buffer_master $block_pin_masters {
                $buffer swapMaster [$db findMaster $buffer_master]
                lappend options [list [block_pin_arrival $iterm] $driver_master $buffer_master]
            }
        }
        $iterm connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $driver swapMaster [$db findMaster $original]
        lappend choices [list $iterm $driver $original $options [block_pin_arrival $iterm]]
        incr index
    }

    # The common arrival with the smallest spread; the unchanged pin breaks ties
    proc nearest_option {options target original} {
        set best ""
        set best_miss 1e30
        foreach option $options {
            lassign $option arrival driver_master buffer_master
            set miss [expr {abs($arrival - $target)}]
            if {$driver_master eq $original && $buffer_master eq ""} {
                set miss [expr {$miss - 0.05}]
            }
            if {$miss < $best_miss} {
                set best $option
                set best_miss $miss
            }
        }
        return $best
    }
    set best_spread 1e30
    foreach choice $choices {
        foreach option [lindex $choice 3] {
            set target [lindex $option 0]
            set arrivals {}
            foreach other $choices {
                lappend arrivals [lindex [nearest_option [lindex $other 3] $target [lindex $other 2]] 0]
            }
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            if {$spread < $best_spread - 0.01} {
                set best_spread $spread
                set best_target $target
            }
        }
    }

    set index 0
    foreach choice $choices {
        lassign $choice iterm driver original options before
        lassign [nearest_option $options $best_target $original] arrival driver_master buffer_master
        $driver swapMaster [$db findMaster $driver_master]
        set added "no buffer"
        if {$buffer_master ne ""} {
            set input  [$iterm getNet]
            set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] eco_clock_$index]
            set output [odb::dbNet_create $block eco_clock_net_$index]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            $iterm connect $output
            lassign [$driver getLocation] x y
            $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
            $buffer setPlacementStatus PLACED
            set added "$buffer_master ahead of it"
            incr index
        }
        if {$driver_master ne $original} {
            lappend ::eco_resized $driver
        }
        puts [format "eco.tcl: %s/%s at %.1f ps: driver %s, %s" [[$iterm getInst] getName] $block_clock_pin \
            $before $driver_master $added]
    }
    foreach choice $choices {
        set iterm [lindex $choice 0]
        puts [format "eco.tcl: %s/%s now at %.1f ps (target %.1f ps, spread %.1f ps)" [[$iterm getInst] getName] \
            $block_clock_pin [block_pin_arrival $iterm] $best_target $best_spread]
    }
    set ::block_pin_buffers $index
}

# ============================================================================
# Setup
# ============================================================================
# Cells on paths under the setup target at the slow corner take the SLVT
# flavor of their master, which keeps every wire
source [file join [file dirname [file normalize [info script]]] slvt_swaps.tcl]
set flavor_swaps [slvt_swaps $setup_target 0]
puts "eco.tcl: $flavor_swaps cells on paths under $setup_target ps of setup take the SLVT flavor"

# ============================================================================
# Hold
# ============================================================================
# Each endpoint under the hold target at the fast corner gets a chain of
# delay buffers ahead of its pin, as long as its setup slack at the slow
# corner keeps the setup target. The count comes from one buffer's delay at
# each corner, read from a path through it once the first one stands. An
# input with no setup check (infinite slack) takes every buffer it needs.
set fast  [lindex $::env(CORNERS) end]
set paths [find_timing_paths -path_delay min -corner $fast -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $hold_target]
set hold_rows {}
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $name] ne ""} {
        continue
    }
    lappend hold_rows [list $name [get_property $path slack]]
}
puts "eco.tcl: [llength $hold_rows] register or macro inputs under $hold_target ps of hold at the fast corner"

# One buffer's delay at each corner with a buffer of its kind as its load,
# as read on the hold buffers of run R32 (12.5 to 15.1 ps at FF, 33.3 to
# 39.3 ps at SS)
set delay_fast 12.5
set delay_slow 36.0

# Paths out of a hardened block
# A block's Liberty view holds one arc for both checks, written with the
# late derates, which the top then takes early again: flat timing read the
# lane-to-stitcher paths 39.4 ps (SS) and 22.4 ps (FF) worse than the top
# with the views did, and the paths into the lanes' port registers 16 to
# 21 ps worse at FF (run R36). Each endpoint reached from a block's output,
# and each block input, keeps a margin of its own at each corner (ECO_BLOCK_HOLD_MARGINS, as
# CORNER:PS with commas between), counted in buffers of the corner's early delay.
set block_master  [expr {[info exists ::env(ECO_BLOCK_MASTER)] ? $::env(ECO_BLOCK_MASTER) : ""}]
set block_margins [dict create]
if {[info exists ::env(ECO_BLOCK_HOLD_MARGINS)]} {
    foreach pair [split $::env(ECO_BLOCK_HOLD_MARGINS) ,] {
        if {![regexp {^(\w+):([0-9.]+)$} $pair -> corner margin]} {
            error "eco.tcl: ECO_BLOCK_HOLD_MARGINS entry '$pair' is not CORNER:PS"
        }
        dict set block_margins $corner $margin
    }
}
set block_needs   [dict create]
set block_slacks  [dict create]
if {$block_master ne ""} {
    set block_cells   [get_cells -quiet -hierarchical -filter "ref_name == $block_master"]
    set block_outputs [get_pins -quiet -of_objects $block_cells -filter "direction == output"]
    set block_inputs  {}
    foreach pin [get_pins -quiet -of_objects $block_cells -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend block_inputs $pin
        }
    }
    if {[llength $block_outputs] == 0 || [llength $block_inputs] == 0} {
        error "eco.tcl: no output or data input pin of a $block_master instance"
    }
    set early_delay [dict create [lindex $::env(CORNERS) 0] 33.0 $fast 12.0]
    foreach corner $::env(CORNERS) {
        if {![dict exists $block_margins $corner]} {
            error "eco.tcl: ECO_BLOCK_HOLD_MARGINS gives no margin at corner $corner"
        }
        set target [expr {$hold_target + [dict get $block_margins $corner]}]
        # Each search's paths are read before the next search, which frees them
        set count_below 0
        foreach {kind pins} [list -through $block_outputs -to $block_inputs] {
            foreach path [find_timing_paths -path_delay min -corner $corner $kind $pins \
                              -group_path_count 10000 -endpoint_path_count 1 -slack_max $target] {
                set name [get_full_name [get_property $path endpoint]]
                if {[get_ports -quiet $name] ne ""} {
                    continue
                }
                set slack [get_property $path slack]
                set need  [expr {int(ceil(($target - $slack) / [dict get $early_delay $corner]))}]
                if {![dict exists $block_needs $name] || [dict get $block_needs $name] < $need} {
                    dict set block_needs $name $need
                    dict set block_slacks $name "$slack at $corner"
                }
                incr count_below
            }
        }
        puts "eco.tcl: $count_below inputs from or of a $block_master under $target ps of hold at $corner"
    }
    # An input only under its block margin needs no buffer for the general
    # target; its row carries the slack that set its block need
    dict for {name need} $block_needs {
        if {[lsearch -exact -index 0 $hold_rows $name] < 0} {
            lappend hold_rows [list $name $hold_target]
        }
        puts "eco.tcl: $name from or of a $block_master, hold [dict get $block_slacks $name], $need buffers"
    }
}

set inserted  0
set unmet     {}
set number    0
foreach row $hold_rows {
    lassign $row name hold
    set pin   [get_pins $name]
    set setup [get_property $pin slack_max]
    set need  [expr {int(ceil(($hold_target - $hold) / $delay_fast))}]
    if {[dict exists $block_needs $name]} {
        set need [expr {max($need, [dict get $block_needs $name])}]
    }
    set room  [expr {$setup > 1e6 ? $need : int(floor(($setup - $setup_target) / $delay_slow))}]
    set count [expr {min($need, max(0, $room))}]
    if {$count < $need} {
        lappend unmet [format "%s hold %.1f setup %.1f, %d of %d buffers" $name $hold $setup $count $need]
    }
    # A hardened block's input takes its buffers at the pin, not at the
    # block's origin
    set db_pin [sta::sta_to_db_pin $pin]
    if {$block_master ne "" && [[[$db_pin getInst] getMaster] getName] eq $block_master} {
        lassign [$db_pin getAvgXY] valid pin_x pin_y
        set inst [list $pin_x $pin_y]
    } else {
        set inst [[$db_pin getInst] getLocation]
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list \
            [expr {[lindex $inst 0] / double($dbu)}] [expr {[lindex $inst 1] / double($dbu)}]] \
            -buffer_name eco_hold_$number -net_name eco_hold_net_$number
        incr number
        incr inserted
    }
}
puts "eco.tcl: $inserted hold buffers on [llength $hold_rows] inputs"
foreach line $unmet {
    puts "eco.tcl: setup leaves no room at $line"
}

# ============================================================================
# Transition
# ============================================================================
# Pins over the transition target at any corner are grouped by net, and
# each group gets its own buffer, driven from the same net, midway between
# the driver and the group's centre. At the group's centre, the run from
# the driver left one buffer input at 150.7 ps (top, run R35). The centre
# is taken from the pins' own shapes: a lane's origin lies up to 182 um from
# its pins, and a buffer placed by the lanes' origins left two lane inputs
# at 190 ps (top, run R46).
set_max_transition $slew_target [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set lines [split $text "\n"]
set groups [dict create]
set output_ports {}
foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "output"} {
        lappend output_ports $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
        continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net $pin
}
set number 0
dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid pin_x pin_y
        if {!$valid} {
            error "eco.tcl: [get_full_name $pin] has no shape"
        }
        lappend xs $pin_x
        lappend ys $pin_y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lassign [$iterm getAvgXY] valid driver_x driver_y
            set x [expr {($x + $driver_x / double($dbu)) / 2.0}]
            set y [expr {($y + $driver_y / double($dbu)) / 2.0}]
        }
    }
    insert_buffer -buffer_cell $slew_cell -load_pins $pins -location [list $x $y] \
        -buffer_name eco_slew_$number -net_name eco_slew_net_$number
    puts [format "eco.tcl: %s, %d pins over %s ps, buffer at %.1f %.1f um" $net [llength $pins] $slew_target $x $y]
    incr number
}

# An output port over the target gets a buffer of its own next to its pin
foreach name $output_ports {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $slew_cell -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
        -buffer_name eco_slew_$number -net_name eco_slew_net_$number
    puts [format "eco.tcl: output %s over %s ps, buffer at %.1f %.1f um" $name $slew_target $x $y]
    incr number
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Only the new buffers move: every other cell stays where it was routed.
set changed {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
        lappend changed $inst
    }
}
foreach inst $::eco_resized {
    lappend changed $inst
    $inst setPlacementStatus PLACED
}
if {[llength $changed] == 0 && (![info exists ::branch_change] || $::branch_change == 0)} {
    puts "eco.tcl: nothing to repair"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    file copy -force $first_spef $spef
    exit
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] && [lsearch -exact $::eco_resized $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ============================================================================
# Routing of the changed nets
# ============================================================================
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
global_connect
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco.tcl: [llength $nets] nets routed again"

# Detailed routing of a routed database, with the wires of only the changed
# nets removed, reached over a million violations at 30% of its first pass
# (run R32's database, with and without the other nets' guides), so every
# wire goes and the router starts again from the global route's guides.
set removed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco.tcl: wires of $removed nets removed for detailed routing"

# Detailed routing and antenna repair as in the flow's own step
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -verbose 1 -drc_report_iter_step 5
detailed_route {*}$arguments
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iterations 1
    if {[repair_antennas]} {
        detailed_route {*}$arguments
    }
    while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$arguments
        incr iterations
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets"
}

set routed [wire_census]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ============================================================================
# Timing after repair
# ============================================================================
# Extraction drops the detailed router's patches from the wires in memory
# (5,703 patches on R33's first 3,000 routed nets before it, none after),
# and a database written after it missed 20,134 M2 minimum areas in
# sign-off (run R33). The database is written first, and the final stage
# times with this SPEF instead of extracting again.
wire_census_guard $routed "5_route.odb"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_extract $spef
eco_read_timing $spef
eco_report "after repair"
