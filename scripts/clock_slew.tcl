# ----------------------------------------------------------------------------
# clock_slew.tcl  Clock transition limit on every pin of a clock network
# ----------------------------------------------------------------------------
# Run in openroad from the repository root, one session for each corner and
# mode, on a level's final database with the parasitics that the sign-off
# command extracted at that corner. Every pin that the timer counts in a
# clock network (ports, clock gate, buffer and inverter pins of the tree,
# and register and macro clock pins) is held to the clock transition limit
# of the specification, 70 ps at every corner. The timer does not apply a
# limit given to the constraints with set_max_transition -clock_path, and
# the sign-off command holds clock pins to the design's data limit at every
# corner and to its own clock-pin bar at TT alone, so this check reads
# each pin's slew itself.

set check_verdict "CLOCK SLEW"
set item_width    28
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# ============================================================================
# Settings
# ============================================================================
set level     [setting CLOCK_SLEW_LEVEL]
set odb_file  [setting CLOCK_SLEW_ODB]
set spef_file [setting CLOCK_SLEW_SPEF]
set sdc_file  [setting CLOCK_SLEW_SDC]
set corner    [setting CLOCK_SLEW_CORNER]
set mode      [setting CLOCK_SLEW_MODE]
set limit     [setting CLOCK_SLEW_LIMIT_PS]
set flow_home [setting FLOW_HOME]

if {$corner ni {SS TT FF}} {
    fail "CLOCK_SLEW_CORNER is $corner, not SS, TT or FF"
}
if {![string is double -strict $limit] || $limit <= 0} {
    fail "CLOCK_SLEW_LIMIT_PS is $limit, not a transition"
}
foreach name {CLOCK_SLEW_ODB CLOCK_SLEW_SPEF CLOCK_SLEW_SDC} {
    if {![file readable [setting $name]]} {
        fail "$name [setting $name] not found"
    }
}
set tag $corner/$mode

# ============================================================================
# Libraries
# ============================================================================
# The standard cells at the corner in three Vt flavours, the SRAM macros'
# typical views and, at the top, the lane's view at the corner
set libraries [corner_libraries $flow_home $corner]
if {[info exists ::env(CLOCK_SLEW_BLOCK_LIBS)]} {
    foreach library $::env(CLOCK_SLEW_BLOCK_LIBS) {
        if {![file readable $library]} {
            fail "block view $library not found"
        }
        lappend libraries $library
    }
}
step "Liberty" {
    foreach library $libraries {
        read_liberty $library
    }
}

# ============================================================================
# Database and parasitics
# ============================================================================
step "database" {
    read_db $odb_file
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$odb_file holds [$block getName], not $level"
}

step "parasitics" {
    set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
    if {$divider ne ""} {
        sta::set_path_divider $divider
    }
    read_spef $spef_file
    sta::set_path_divider /
    lassign [unannotated_drivers] unannotated loaded
}
item [expr {[llength $loaded] == 0}] $tag/parasitics \
    [expr {[llength $loaded] == 0 ? "every loaded driver annotated from [file tail $spef_file]" :
           "[llength $loaded] loaded drivers without parasitics: [join [lrange $loaded 0 2] {, }]"}]

# ============================================================================
# Constraints
# ============================================================================
set env(SIGNOFF_MODE) $mode
set clock_tree_built  1
step "constraints" {
    source $sdc_file
    set_propagated_clock [all_clocks]
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
item [expr {[llength $clock_names] > 0}] $tag/clocks "clocks: [join $clock_names {, }]"

# ============================================================================
# Clock network
# ============================================================================
# Every pin of the level that the timer counts in a clock network, and the
# ports that start one. Each register clock pin must be among them, so
# that a clock that stops short of its registers cannot pass.
step "clock network" {
    set network {}
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            lappend network $pin
        }
    }
    foreach port [get_ports *] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            lappend network [sta::get_port_pin $port]
        }
    }
    set register_pins [all_registers -clock_pins]
    set off_network {}
    foreach pin $register_pins {
        if {![sta::is_clock $pin]} {
            lappend off_network [get_full_name $pin]
        }
    }
}
set counts [dict create input 0 output 0 port 0]
foreach pin $network {
    if {[$pin is_top_level_port]} {
        dict incr counts port
    } else {
        dict incr counts [get_property $pin direction]
    }
}
item [expr {[llength $register_pins] > 0 && [llength $off_network] == 0}] $tag/network \
    [expr {[llength $off_network] == 0 ?
           "[llength $network] clock pins ([dict get $counts port] ports, [dict get $counts output] driver and [dict get $counts input] load pins), [llength $register_pins] register clock pins among them" :
           "[llength $off_network] of [llength $register_pins] register clock pins outside every clock network: [join [lrange $off_network 0 2] {, }]"}]

# ============================================================================
# Transition
# ============================================================================
# The larger of the rising and falling late slews, in ps
step "slews" {
    set rows {}
    set missing {}
    foreach pin $network {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend missing [get_full_name $pin]
            continue
        }
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
        lappend rows [list [get_full_name $pin] $cell $slew]
    }
}
item [expr {[llength $missing] == 0}] $tag/slews_read \
    [expr {[llength $missing] == 0 ? "a slew on each of [llength $rows] clock pins" :
           "no slew on [llength $missing] clock pins: [join [lrange $missing 0 2] {, }]"}]
if {[llength $rows] == 0} {
    fail "$tag: no clock pin with a slew"
}
set rows [lsort -real -decreasing -index 2 $rows]
set over {}
foreach row $rows {
    if {[lindex $row 2] > $limit} {
        lappend over $row
    }
}
foreach row $over {
    lassign $row name cell slew
    puts [format "FAIL  %-28s %s (%s) %.1f ps over %s ps" $tag/clock_pin $name $cell $slew $limit]
}
lassign [lindex $rows 0] worst_name worst_cell worst_slew
item [expr {[llength $over] == 0}] $tag/clock_transition \
    [format "worst %.1f ps at %s (%s), %d of %d clock pins over %s ps" \
        $worst_slew $worst_name $worst_cell [llength $over] [llength $rows] $limit]

# The ten worst pins, for the record
foreach row [lrange $rows 0 9] {
    lassign $row name cell slew
    puts [format "worst %-28s %7.1f ps  %s (%s)" $tag $slew $name $cell]
}

verdict
