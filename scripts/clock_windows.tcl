# ----------------------------------------------------------------------------
# clock_windows.tcl  Core clock latency windows across the hierarchy
# ----------------------------------------------------------------------------
# Run as: WINDOWS_ODB=X.odb WINDOWS_CORNER=SS|FF WINDOWS_LANE_VIEWS=DIR
#         openroad -no_init -exit scripts/clock_windows.tcl
# One session a corner. The top is timed on placement parasitics with the
# clock wire of clock.tcl, and each lane's sinks are its pin arrival plus
# the lane's own window, read by flow/clock_sinks.tcl from the lane's
# netlist and SPEF with the slew at the lane pins. Arrivals are late and
# rising, without derates.

proc fail {message} {
    puts "FAIL  $message"
    puts "WINDOWS FAIL"
    exit 1
}

foreach name {WINDOWS_ODB WINDOWS_CORNER WINDOWS_LANE_VIEWS FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner     $::env(WINDOWS_CORNER)
set views      $::env(WINDOWS_LANE_VIEWS)
set clock_port core_clk
set period     1176
set lane_cell  scanner_lane
if {$corner ni {SS FF}} {
    fail "WINDOWS_CORNER is $corner, not SS or FF"
}
foreach file [list $::env(WINDOWS_ODB) $views/$lane_cell.v $views/$lane_cell.spef $views/${lane_cell}_$corner.lib] {
    if {![file readable $file]} {
        fail "$file not found"
    }
}

# ============================================================================
# Top at the corner
# ============================================================================
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {[catch {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*] 0]
        }
    }
    read_liberty $views/${lane_cell}_$corner.lib
    read_db $::env(WINDOWS_ODB)
} message]} {
    fail "loading: $message"
}

create_clock -name $clock_port -period $period [get_ports $clock_port]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# ============================================================================
# Sinks
# ============================================================================
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_cell} {
        lappend lanes [$inst getName]
    }
}
if {![llength $lanes]} {
    fail "no $lane_cell instance in [file tail $::env(WINDOWS_ODB)]"
}
set lanes      [lsort -dictionary $lanes]
set lane_names [lmap lane $lanes {string map {\\ {}} $lane}]

proc window {values} {
    set sum 0.0
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "a sink without a clock arrival"
        }
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set top_values {}
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[lsearch -exact $lane_names [string range $name 0 [expr {[string last / $name] - 1}]]] < 0} {
        lappend top_values [get_property $pin arrival_max_rise]
    }
}
if {![llength $top_values]} {
    fail "no top register on $clock_port"
}

set pin_arrivals {}
set pin_slews    {}
foreach lane $lanes {
    set pin [get_pins $lane/$clock_port]
    lappend pin_arrivals [get_property $pin arrival_max_rise]
    lappend pin_slews    [get_property $pin slew_max_rise]
}

# Lane window from its pin, in sta
set ::env(SINKS_NETLIST)    $views/$lane_cell.v
set ::env(SINKS_SPEF)       $views/$lane_cell.spef
set ::env(SINKS_TOP)        $lane_cell
set ::env(SINKS_CORNER)     $corner
set ::env(SINKS_CLOCK)      $clock_port
set ::env(SINKS_TRANSITION) [tcl::mathfunc::max {*}$pin_slews]
set sinks_script [file join [file dirname [file dirname [file normalize [info script]]]] flow clock_sinks.tcl]
set sta [expr {[info exists ::env(OPENSTA_EXE)] && $::env(OPENSTA_EXE) ne "" ? $::env(OPENSTA_EXE) : "sta"}]
if {[catch {exec $sta -no_init -no_splash -threads 1 -exit $sinks_script 2>@1} output]} {
    fail "lane window: [lindex [regexp -all -inline -line {^SINKS FAIL.*$} $output] 0]"
}
set inside [dict create]
foreach group {registers srams all} {
    if {![regexp -line "^sinks $corner $group\\s+(\\d+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $output -> count earliest mean latest]} {
        fail "lane window: no $group line from clock_sinks.tcl"
    }
    dict set inside $group [list $count $earliest $mean $latest]
}

# ============================================================================
# Report
# ============================================================================
puts [format "clock_windows  %s  %s  %s, lane pin slew %.1f ps" [file tail $::env(WINDOWS_ODB)] $corner \
    $clock_port [tcl::mathfunc::max {*}$pin_slews]]
puts [format "%-22s %6s %9s %9s %9s" group sinks min mean max]
set rows [list [list "top registers" {*}[window $top_values]]]
foreach group {registers srams} {
    lassign [dict get $inside $group] count earliest mean latest
    puts [format "%-22s %6d %9.1f %9.1f %9.1f" "lane own $group" $count $earliest $mean $latest]
}
set lane_sum 0.0
set lane_count 0
foreach lane $lanes arrival $pin_arrivals {
    regexp {(\d+)} $lane -> index
    foreach group {registers srams} {
        lassign [dict get $inside $group] count earliest mean latest
        lappend rows [list "lane $index $group" $count [expr {$arrival + $earliest}] \
            [expr {$arrival + $mean}] [expr {$arrival + $latest}]]
    }
    lassign [dict get $inside all] count earliest mean latest
    set lane_sum   [expr {$lane_sum + $count * ($arrival + $mean)}]
    set lane_count [expr {$lane_count + $count}]
}
set earliest 1e30
set latest  -1e30
foreach row $rows {
    lassign $row label count low mean high
    puts [format "%-22s %6d %9.1f %9.1f %9.1f" $label $count $low $mean $high]
    set earliest [expr {min($earliest, $low)}]
    set latest   [expr {max($latest, $high)}]
}
lassign [window $top_values] count low top_mean high
puts [format "lane pins at %.1f to %.1f ps" [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
puts [format "top register mean %.1f ps, lane sink mean %.1f ps, difference %+.1f ps" \
    $top_mean [expr {$lane_sum / $lane_count}] [expr {$top_mean - $lane_sum / $lane_count}]]
puts [format "core skew estimate %.1f ps (%.1f to %.1f ps)" [expr {$latest - $earliest}] $earliest $latest]
puts "WINDOWS DONE"
