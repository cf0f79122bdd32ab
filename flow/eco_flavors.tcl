# ----------------------------------------------------------------------------
# eco_flavors.tcl  SLVT swaps on the routed wires before the final views
# ----------------------------------------------------------------------------
# Detailed routing after the repair stage moves setup by several ps (run
# R33: +0.6 ps before the repair's new route, -9.0 ps after it). Cells on
# paths under the setup target, the capturing register too, then take the
# SLVT flavor of their master, which keeps the footprint, pins and wires,
# so the extraction stays valid.
set flavor_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set flavor_spef   $::env(RESULTS_DIR)/5_4_eco.spef

# Timing on the routed wires, budgets from the routed mean. The SPEF is the
# repair stage's: an extraction here would drop the detailed router's
# patches from the wires before the final database is written.
if {![file exists $flavor_spef]} {
    error "eco_flavors.tcl: $flavor_spef not found"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flavor_spef
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flavor_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swaps
source [file join [file dirname [file normalize [info script]]] slvt_swaps.tcl]
set flavor_swaps [slvt_swaps $flavor_target 1]
puts "eco_flavors.tcl: $flavor_swaps cells on paths under $flavor_target ps of setup take the SLVT flavor"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Block clock pins on the routed wires
# The repair stage brings the lanes' clock pins to one arrival before its
# new route, which left them 2.4 ps apart at SS (R42: 703.6 to 706.1 ps)
# and the core skew across the hierarchy at 100.3 ps. Each pin's driver,
# and the buffer in front of it if the repair stage put one there, take the
# flavors (R, L or SL) that bring the pin nearest the earliest pin's arrival
# without derates, as flat timing reads the skew. A flavor keeps footprint
# and wires.
set block_clock_pin [expr {[info exists ::env(ECO_BLOCK_CLOCK_PIN)] ? $::env(ECO_BLOCK_CLOCK_PIN) : ""}]
if {$block_clock_pin ne ""} {
    unset_timing_derate
    set block_master $::env(ECO_BLOCK_MASTER)
    set choices {}
    foreach block [get_cells -hierarchical -filter "ref_name == $block_master"] {
        set pin [get_pins [get_full_name $block]/$block_clock_pin]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set chain [list $driver]
        if {[string match eco_clock_* [get_full_name $driver]]} {
            set input [get_pins -of_objects $driver -filter "direction == input"]
            lappend chain [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        }

        # Every flavor of every cell of the chain, timed in place
        set originals [lmap cell $chain {get_property [get_lib_cells -of_objects $cell] name}]
        set flavors {}
        foreach master $originals {
            if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
                error "eco_flavors.tcl: $master has no flavors"
            }
            set masters {}
            foreach flavor {R L SL} {
                if {[get_lib_cells -quiet */${stem}$flavor] ne ""} {
                    lappend masters ${stem}$flavor
                }
            }
            lappend flavors $masters
        }
        set combinations {{}}
        foreach masters $flavors {
            set longer {}
            foreach combination $combinations {
                foreach master $masters {
                    lappend longer [concat $combination [list $master]]
                }
            }
            set combinations $longer
        }
        set options {}
        foreach combination $combinations {
            foreach cell $chain master $combination {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
            }
            lappend options [list [get_property $pin arrival_max_rise] $combination]
        }
        foreach cell $chain master $originals {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        lappend choices [list $pin $chain $originals $options [get_property $pin arrival_max_rise]]
    }

    # Every pin comes nearest the earliest pin's arrival, unchanged cells
    # breaking ties. A later common arrival moved the lanes' latest SRAMs
    # away from the top's earliest registers (run R44: the pins 0.7 ps
    # apart 4 ps later, core skew 103.2 ps).
    proc nearest_flavors {options target originals} {
        set best ""
        set best_miss 1e30
        foreach option $options {
            lassign $option arrival combination
            set miss [expr {abs($arrival - $target) - ($combination eq $originals ? 0.05 : 0.0)}]
            if {$miss < $best_miss} {
                set best $option
                set best_miss $miss
            }
        }
        return $best
    }
    set best_target [tcl::mathfunc::min {*}[lmap choice $choices {lindex $choice 4}]]
    set arrivals [lmap choice $choices {lindex [nearest_flavors [lindex $choice 3] $best_target [lindex $choice 2]] 0}]
    set best_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    foreach choice $choices {
        lassign $choice pin chain originals options before
        lassign [nearest_flavors $options $best_target $originals] arrival combination
        foreach cell $chain master $combination {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        puts [format "eco_flavors.tcl: %s at %.1f ps, now %.1f ps without derates: %s" [get_full_name $pin] $before \
            [get_property $pin arrival_max_rise] [join $combination {, }]]
    }
    puts [format "eco_flavors.tcl: block clock pins within %.1f ps, the earliest at %.1f ps" $best_spread $best_target]
    read_sdc $::env(CLOCK_SDC_FILE)
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Transition on the routed wires
# The repair stage buffers pins over its target before its new route, and
# that route left two or three other pins at 151 to 152 ps at SS (runs R37
# and R38). The driver of each pin over the final target takes the SLVT
# flavor, which keeps its footprint and wires, unless that costs hold below
# the smaller of its own and 2 ps. Both levels' constraints limit data
# transitions to 150 ps, which is restored after the search.
set final_slew_target [expr {[info exists ::env(ECO_FINAL_SLEW_LIMIT)] ? $::env(ECO_FINAL_SLEW_LIMIT) : 145}]
set_max_transition $final_slew_target [current_design]
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set slew_drivers [dict create]
foreach line [split $slew_text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set slew_drivers [get_full_name $driver] $driver
    }
}
set slew_swaps 0
dict for {name driver} $slew_drivers {
    set inst   [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        puts "eco_flavors.tcl: $name over $final_slew_target ps, driver $master has no SLVT flavor to take"
        continue
    }
    set faster [get_lib_cells -quiet */${stem}SL]
    if {$faster eq ""} {
        continue
    }
    set hold_before [get_property $driver slack_min]
    replace_cell $inst [lindex $faster 0]
    set hold_after [get_property $driver slack_min]
    if {$hold_after < min($hold_before, 2.0)} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        puts [format "eco_flavors.tcl: %s over %s ps, SLVT kept out for hold (%.1f ps)" $name $final_slew_target $hold_after]
        continue
    }
    incr slew_swaps
}
set_max_transition 150 [current_design]
puts "eco_flavors.tcl: $slew_swaps drivers of pins over $final_slew_target ps take the SLVT flavor"
report_check_types -max_slew -violators
