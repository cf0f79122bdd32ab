# ----------------------------------------------------------------------------
# clock_trunk_layers.tcl  Routing layers of the core clock trunk
# ----------------------------------------------------------------------------
# Run as: TRUNK_ODB=X.odb [TRUNK_LAYERS=M5-M6] openroad -no_init -exit scripts/clock_trunk_layers.tcl

set planned_layers {scanner_lane {M5 M6} deflate_scanner {M6 M7}}
set clock_port     core_clk
set buffer_masters {^(BUF|INV|HB|CKINV)}
set gate_masters   {^ICG}
set lane_master    scanner_lane

# A short jog or stack next to a pin is pin access, not trunk routing
set access_um [expr {[info exists ::env(TRUNK_ACCESS_UM)] ? $::env(TRUNK_ACCESS_UM) : 1.0}]

if {![info exists ::env(TRUNK_ODB)] || ![file exists $::env(TRUNK_ODB)]} {
    puts "FAIL  TRUNK_ODB is not set or not found"
    exit 1
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

if {[info exists ::env(TRUNK_LAYERS)]} {
    set allowed [split $::env(TRUNK_LAYERS) -]
} elseif {[dict exists $planned_layers $level]} {
    set allowed [dict get $planned_layers $level]
} else {
    puts "FAIL  no planned trunk layers for $level (set TRUNK_LAYERS)"
    exit 1
}
lassign $allowed low high
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
    }
}
set low_index  [lsearch $layer_names $low]
set high_index [lsearch $layer_names $high]
if {$low_index < 0 || $high_index < $low_index} {
    puts "FAIL  bad layer range $allowed"
    exit 1
}
set allowed [lrange $layer_names $low_index $high_index]

# ============================================================================
# Trace from the clock port
# ============================================================================
# The root, every clock-gate output and every net that drives a further
# buffer, gate or lane clock pin form the trunk. Nets that drive only
# registers or SRAMs are leaf nets.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  no $clock_port port with a net in $level"
    exit 1
}
set root  [$port getNet]
set queue [list $root]
set kinds [dict create [$root getName] root]
set trunk {}
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $lane_master} {
            set drives_tree 1
            continue
        }
        set gate [regexp $gate_masters $master]
        if {!$gate && ![regexp $buffer_masters $master]} continue

        # The tree builder's dummy loads are buffers with a free output
        foreach output [$inst getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
            set drives_tree 1
            set child [$output getNet]
            if {[dict exists $kinds [$child getName]]} continue
            dict set kinds [$child getName] [expr {$gate ? "gate" : "buffer"}]
            lappend queue $child
        }
    }
    set kind [dict get $kinds [$net getName]]
    if {$kind ne "buffer" || $drives_tree} {
        lappend trunk $net
    }
}

# ============================================================================
# Wire length by layer
# ============================================================================
proc length_on {lengths layer} {
    return [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
}

proc layer_lengths {net} {
    set lengths [dict create]
    set longest [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($::dbu)}]
                dict set lengths $layer [expr {[length_on $lengths $layer] + $length}]
                dict set longest $layer [expr {max([length_on $longest $layer], $length)}]
            } else {
                dict set lengths $layer [length_on $lengths $layer]
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict set lengths $layer [length_on $lengths $layer]
        }
    }
    return [list $lengths $longest]
}

# ============================================================================
# Report
# ============================================================================
set failed 0
if {[llength $trunk] == 0} {
    puts "FAIL  no trunk net found from $clock_port"
    exit 1
}
puts "clock_trunk_layers  $level  [file tail $::env(TRUNK_ODB)]  allowed [join $allowed ,]  pin access up to $access_um um a segment"
foreach net $trunk {
    set name [$net getName]
    set result [layer_lengths $net]
    if {$result eq {}} {
        puts [format "FAIL  %-7s %-36s not routed" [dict get $kinds $name] $name]
        set failed 1
        continue
    }
    lassign $result lengths longest
    set figures {}
    set off_layer {}
    foreach layer [lsort [dict keys $lengths]] {
        set length [dict get $lengths $layer]
        lappend figures [format "%s %.2f" $layer $length]
        if {$layer ni $allowed && [length_on $longest $layer] > $access_um} {
            lappend off_layer [format "%s (segment of %.2f um)" $layer [dict get $longest $layer]]
        }
    }
    set verdict [expr {[llength $off_layer] ? "FAIL" : "pass"}]
    if {[llength $off_layer]} { set failed 1 }
    puts [format "%s  %-7s %-36s %s um%s" $verdict [dict get $kinds $name] $name [join $figures ", "] \
        [expr {[llength $off_layer] ? "  off layer: [join $off_layer ", "]" : ""}]]
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "TRUNK $verdict  [llength $trunk] trunk nets of $clock_port on [lindex $allowed 0]-[lindex $allowed end]"
exit $failed
