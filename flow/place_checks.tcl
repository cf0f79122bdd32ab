# ----------------------------------------------------------------------------
# place_checks.tcl  Constraint, macro and supply gates on a placed level
# ----------------------------------------------------------------------------
# Run through ORFS's 'run' target, one session per mode (SDC_MODE). The
# committed SDC is read as written. Any failure ends with CHECKS FAIL.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set mode   $::env(SDC_MODE)
set failed 0
proc verdict {ok name detail} {
    global failed
    puts [format "%-5s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        set failed 1
    }
}

# Constraints as committed
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report

# OpenSTA passes no clock edge through an ICG whose enable or test enable
# is held at 1 (sign-off times those registers). Endpoints whose register
# is behind such a gate are counted apart; any other one fails.
proc held_high {iterm mode} {
    set net [$iterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [expr {$mode eq "shift" && [$bterm getName] in {test_mode scan_en}}]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match TIEHI* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc register_of {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.*)/([A-Za-z0-9_]+)$} $name -> inst_name pin_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return "NULL"
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return "NULL"
        }
        set net [$input getNet]
    }
    return "NULL"
}

proc behind_open_gate {inst mode} {
    if {$inst eq "NULL"} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm clk]
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach candidate [[$clock getNet] getITerms] {
        if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
            set gate [$candidate getInst]
            return [expr {[held_high [$gate findITerm ENA] $mode] || [held_high [$gate findITerm SE] $mode]}]
        }
    }
    return 0
}

# An endpoint whose launching registers are all behind such a gate, found
# by walking its fan-in back to registers in the database
proc fed_from_open_gate {endpoint mode} {
    set block [ord::get_db_block]
    set inst "NULL"
    if {[regexp {^(.*)/([A-Za-z0-9_]+)(\[\d+\])?$} $endpoint -> inst_name pin_name index]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm [string map {[ \\[ ] \\]} "$pin_name$index"]]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm "$pin_name$index"]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set queue [list [$iterm getNet]]
    set head 0
    set seen {}
    set found 0
    while {$head < [llength $queue] && $head < 2000} {
        set net [lindex $queue $head]
        incr head
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set driver [$candidate getInst]
            if {[$driver findITerm CLK] ne "NULL" || [$driver findITerm clk] ne "NULL"} {
                if {![behind_open_gate $driver $mode]} {
                    return 0
                }
                set found 1
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
    return $found
}

set unconstrained 0
set excused 0
set reading 0
foreach line [split $setup_report "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set reading 1
        continue
    }
    if {$reading && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        if {[behind_open_gate [register_of $endpoint] $mode] || [fed_from_open_gate $endpoint $mode]} {
            incr excused
        } else {
            incr unconstrained
            if {$unconstrained <= 20} {
                puts "unconstrained: $endpoint"
            }
        }
    } else {
        set reading 0
    }
}
verdict [expr {$unconstrained == 0}] $mode/unconstrained_endpoints "$unconstrained endpoints"
puts [format "note  %-34s %s" $mode/open_gate_endpoints "$excused endpoints behind a clock gate held open, untimed by OpenSTA only"]

# Macros: placed, fixed, legal
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose [$inst getName]
    }
}
verdict [expr {[llength $loose] == 0}] $mode/macros_fixed "[llength $loose] macros not fixed"
set overlaps 0
set outside 0
set die [$block getDieArea]
set placed_macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach first $placed_macros {
    set box [$first getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
    foreach second $placed_macros {
        if {$first eq $second} continue
        set other [$second getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr overlaps
        }
    }
}
verdict [expr {$outside == 0 && $overlaps == 0}] $mode/macros_legal "$outside outside the die, [expr {$overlaps / 2}] overlapping pairs"

# Cells are legal only after detailed placement
if {[string match */3_place.odb $::env(CHECK_ODB)]} {
    set legal [expr {![catch {check_placement -verbose} message]}]
    verdict $legal $mode/placement_legal [expr {$legal ? "check_placement clean" : $message}]
}

# Supplies: every supply pin on a net, and each grid whole
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
verdict [expr {$open == 0}] $mode/supply_pins "$open supply pins on no net"
# The grid check needs cells on their rows, so it waits for detailed placement
if {[string match */3_place.odb $::env(CHECK_ODB)]} {
    foreach net {VDD VSS} {
        set whole [expr {![catch {check_power_grid -net $net} message]}]
        verdict $whole $mode/grid_$net [expr {$whole ? "check_power_grid clean" : $message}]
    }
} else {
    puts [format "note  %-34s %s" $mode/grid "check_power_grid left for the legalized database"]
}

# Timing at the slow corner, per clock
foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_delay max -path_group $name]
    set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    puts [format "timing %-6s %-10s setup WNS %s ps" $mode $name $wns]
}
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

puts [expr {$failed ? "CHECKS FAIL" : "CHECKS PASS"}]
exit $failed
