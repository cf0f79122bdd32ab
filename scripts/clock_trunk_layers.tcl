# ----------------------------------------------------------------------------
# clock_trunk_layers.tcl  Routing layers of the core clock trunk
# ----------------------------------------------------------------------------
# Run as: TRUNK_ODB=X.odb [TRUNK_LAYERS=M5-M6] openroad -no_init -exit scripts/clock_trunk_layers.tcl

set planned_layers  {scanner_lane {M5 M6} deflate_scanner {M6 M7}}
set clock_port      core_clk
set buffer_masters  {^(BUF|INV|HB|CKINV)}
set gate_masters    {^ICG}
set register_masters {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set lane_master     scanner_lane

if {![info exists ::env(TRUNK_ODB)] || ![file exists $::env(TRUNK_ODB)]} {
    puts "FAIL  TRUNK_ODB is not set or not found"
    exit 1
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Pin access: the via stack down to a pin and the router's access jog
# beside it, whose longest was 0.6 um on R33's lane
set access_um [expr {[info exists ::env(TRUNK_ACCESS_UM)] ? $::env(TRUNK_ACCESS_UM) : 1.0}]
set level [$block getName]

# ============================================================================
# Trunk layers
# ============================================================================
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
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
        dict set pitches [$layer getName] [$layer getPitch]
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
# Clock tree from the port
# ============================================================================
proc load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    if {$name eq $::lane_master} { return lane }
    if {[regexp $::gate_masters $name]} { return gate }
    if {[regexp $::buffer_masters $name]} { return buffer }
    if {[regexp $::register_masters $name]} { return register }
    if {[$master getType] eq "BLOCK"} { return sram }
    return unknown
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  no $clock_port port with a net in $level"
    exit 1
}
set root   [$port getNet]
set queue  [list $root]
set nets   [list $root]
set depth  [dict create [$root getName] 0]
set driver [dict create [$root getName] root]
set unknown {}
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set kind [load_kind $iterm]
        if {$kind eq "unknown"} {
            lappend unknown "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) on [$net getName]"
        }
        if {$kind ni {gate buffer}} continue

        # The tree builder's dummy loads are buffers with a free output
        set child [output_net [$iterm getInst]]
        if {$child eq "NULL" || [dict exists $depth [$child getName]]} continue
        dict set depth  [$child getName] [expr {[dict get $depth [$net getName]] + 1}]
        dict set driver [$child getName] $kind
        lappend nets  $child
        lappend queue $child
    }
}
if {[llength $unknown] > 0} {
    foreach item $unknown {
        puts "FAIL  unknown clock load $item"
    }
    puts "TRUNK FAIL  [llength $unknown] clock loads of unknown kind"
    exit 1
}

# A leaf buffer drives a register or an SRAM clock pin. A leaf net drives
# a register, an SRAM or a leaf buffer, whatever else it drives.
proc drives_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [load_kind $iterm] in {register sram}} {
            return 1
        }
    }
    return 0
}

set trunk {}
set leaf_count 0
foreach net $nets {
    set tap  0
    set leaf [drives_sink $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set kind [load_kind $iterm]
        if {$kind eq "lane"} {
            set tap 1
        } elseif {$kind eq "buffer"} {
            set child [output_net [$iterm getInst]]
            if {$child ne "NULL" && [drives_sink $child]} {
                set leaf 1
            }
        }
    }

    # A lane's clock pin is a tap of the top's trunk, even next to registers
    if {$tap} {
        dict set driver [$net getName] tap
        lappend trunk $net
    } elseif {$leaf} {
        incr leaf_count
    } else {
        lappend trunk $net
    }
}
if {[llength $trunk] == 0} {
    puts "FAIL  no trunk net found from $clock_port"
    exit 1
}

# ============================================================================
# Pin access
# ============================================================================
# Bounding box of every pin on the net, in DBU
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Every point of the segment, in steps of 20 nm, lies within the access
# distance of some pin of the net
proc in_access {boxes layer from to} {
    set grow [expr {round($::access_um * $::dbu)}]
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / (0.02 * $::dbu))))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set covered 0
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x >= $left - $grow && $x <= $right + $grow && $y >= $bottom - $grow && $y <= $top + $grow} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

# ============================================================================
# Wire segments by layer
# ============================================================================
proc add_to {name key value} {
    upvar $name table
    dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0.0) + $value}]
}

# Lengths by layer and the longest miss: a segment off the trunk layers
# outside the pin access of every pin of the net
proc route_of {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes   [pin_boxes $net]
    set lengths [dict create]
    set worst   {0.0 {} {} {}}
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
                add_to lengths $layer $length
                if {$layer ni $::allowed && $length > [lindex $worst 0] && ![in_access $boxes $layer $previous $point]} {
                    set worst [list $length $layer $previous $point]
                }
            }
            set previous $point
        }
    }
    return [list $lengths $worst]
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [format "%s %s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc um {point} {
    return [format "(%.3f, %.3f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# ============================================================================
# Report by net
# ============================================================================
puts "clock_trunk_layers  $level  [file tail $::env(TRUNK_ODB)]  trunk layers [lindex $allowed 0]-[lindex $allowed end]"
puts "pin access: every point of a segment off the trunk layers within $access_um um of a pin of its net"
puts "[llength $trunk] trunk nets, $leaf_count leaf nets"
puts ""

set failed  0
set summary [dict create]
foreach net $trunk {
    set name  [$net getName]
    set step  [dict get $depth $name]
    set kind  [dict get $driver $name]
    set route [route_of $net]
    dict incr summary $step,nets
    if {$route eq {}} {
        puts [format "FAIL  L%d %-6s %s  not routed" $step $kind $name]
        dict incr summary $step,failed
        set failed 1
        continue
    }
    lassign $route lengths worst
    set figures {}
    foreach layer $layer_names {
        if {[dict exists $lengths $layer]} {
            lappend figures [format "%s %.2f" $layer [dict get $lengths $layer]]
            add_to summary $step,$layer [dict get $lengths $layer]
        }
    }
    lassign $worst miss miss_layer from to
    if {$miss > 0 && (![dict exists $summary $step,worst] || $miss > [dict get $summary $step,worst])} {
        dict set summary $step,worst $miss
        dict set summary $step,where "$miss_layer $name"
    }
    if {$miss > 0} {
        set failed 1
        dict incr summary $step,failed
        puts [format "FAIL  L%d %-6s %s  %s um  worst %s %.3f um %s-%s" $step $kind $name [join $figures ", "] \
            $miss_layer $miss [um $from] [um $to]]
        set source [expr {$kind eq "root" ? "port $clock_port" : "?"}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set source [place_of [$iterm getInst]]
            } else {
                lappend loads "[place_of [$iterm getInst]] [[$iterm getMTerm] getName]"
            }
        }
        puts "        driver $source"
        puts "        loads  [llength $loads]: [join [lrange $loads 0 3] {; }]"
    } else {
        puts [format "pass  L%d %-6s %s  %s um" $step $kind $name [join $figures ", "]]
    }
}

# ============================================================================
# Report by level
# ============================================================================
puts ""
puts "Trunk by level (wire length in um)"
set used {}
foreach layer $layer_names {
    if {[llength [dict keys $summary *,$layer]] > 0} {
        lappend used $layer
    }
}
set header [format "%-5s %5s %5s" level nets fail]
foreach layer $used {
    append header [format " %9s" $layer]
}
puts "$header  worst miss"
foreach step [lsort -integer -unique [lmap key [dict keys $summary *,nets] {lindex [split $key ,] 0}]] {
    set line [format "L%-4d %5d %5d" $step [dict get $summary $step,nets] \
        [expr {[dict exists $summary $step,failed] ? [dict get $summary $step,failed] : 0}]]
    foreach layer $used {
        append line [format " %9.2f" [expr {[dict exists $summary $step,$layer] ? [dict get $summary $step,$layer] : 0.0}]]
    }
    if {[dict exists $summary $step,where]} {
        append line [format "  %.3f um %s" [dict get $summary $step,worst] [dict get $summary $step,where]]
    } else {
        append line "  none"
    }
    puts $line
}

set count 0
foreach key [dict keys $summary *,failed] {
    incr count [dict get $summary $key]
}
if {$failed} {
    puts "TRUNK FAIL  $count of [llength $trunk] trunk nets of $clock_port leave [lindex $allowed 0]-[lindex $allowed end] outside pin access"
} else {
    puts "TRUNK PASS  [llength $trunk] trunk nets of $clock_port on [lindex $allowed 0]-[lindex $allowed end] outside pin access"
}
exit $failed
