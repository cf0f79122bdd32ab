# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------
# ORFS sources this file inside a procedure (POST_GLOBAL_PLACE_TCL). The
# procedures below are global and take what they need as arguments.
set block  [ord::get_db_block]
set db     [ord::get_db]
set design $::env(DESIGN_NAME)

# Scan port bits of each clock domain. The synchronizer wrapper's register
# is named stages, and every instance path to one holds "sync".
set chain_plans {
    scanner_lane    {core_clk {0 1 2 3 4 5 6 7}}
    deflate_scanner {core_clk {64 65 66 67} fabric_clk {68 69 70 71}}
}
set chain_max     2500
set chain_buffer  BUFx2_ASAP7_75t_R
set enable_root   BUFx4_ASAP7_75t_R
set enable_leaf   BUFx2_ASAP7_75t_R
set enable_group  24
set sync_first    {sync.*\.stages\[0\]}
set chain_file    $::env(RESULTS_DIR)/scan_chains.txt

if {![dict exists $chain_plans $design]} {
    utl::error FLW 911 "scan_stitch: no chain plan for $design"
}
set chain_plan [dict get $chain_plans $design]

# ============================================================================
# Net and clock queries
# ============================================================================
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port and clock gate of a register's clock net, through buffers and
# integrated clock gates. An inverter would change the edge, so it stops.
proc scan_clock_source {net} {
    set gate ""
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 912 "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 913 "scan_stitch: clock net [$net getName] is driven by $master"
        }
    }
    utl::error FLW 914 "scan_stitch: clock source of [$net getName] not found"
}

proc scan_port_location {block name} {
    lassign [[$block findBTerm $name] getFirstPinLocation] ok x y
    if {!$ok} {
        utl::error FLW 919 "scan_stitch: $name is not placed"
    }
    return [list $x $y]
}

# Die edge nearest to the mean place of some ports
proc scan_port_edge {block names} {
    set die [$block getDieArea]
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [scan_port_location $block $name] port_x port_y
        set x [expr {$x + $port_x / double([llength $names])}]
        set y [expr {$y + $port_y / double([llength $names])}]
    }
    set distances [list \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Buffer from a net to a new one, placed at the centre of its loads
proc scan_buffer {block master name input output_name loads} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $output_name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set x 0.0
    set y 0.0
    foreach inst $loads {
        lassign [$inst getLocation] load_x load_y
        set x [expr {$x + $load_x / double([llength $loads])}]
        set y [expr {$y + $load_y / double([llength $loads])}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Serpentine over bands of depth, away from the edge or toward it
proc scan_serpentine {members band outward} {
    set rows {}
    foreach member $members {
        dict lappend rows [expr {[lindex $member 2] / $band}] $member
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$outward} {
        set keys [lreverse $keys]
    }
    set order {}
    set turn 0
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {$turn % 2} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        incr turn
    }
    return $order
}

# Top port behind a block pin's net, through buffers: upstream from a scan
# input, downstream from a scan output
proc scan_port_of {net upstream} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        if {$upstream} {
            set driver [scan_net_driver $net]
            if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                set next [[[$driver getInst] findITerm A] getNet]
            }
        } else {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# ============================================================================
# Scan flops by domain
# ============================================================================
set synchronizers {}
set domains {}
set clocks {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 915 "scan_stitch: $name has no clock"
    }
    if {![dict exists $clocks [$clock_net getName]]} {
        dict set clocks [$clock_net getName] [scan_clock_source $clock_net]
    }
    lassign [dict get $clocks [$clock_net getName]] clock gate
    if {![dict exists $chain_plan $clock]} {
        utl::error FLW 916 "scan_stitch: $name is clocked by $clock, which has no chains"
    }

    # First synchronizer stage, by its own name or the net behind its output
    set output [[$inst findITerm QN] getNet]
    set names [list $name]
    if {$output ne "NULL"} {
        lappend names [$output getName]
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[regexp {^(INV|BUF)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set load_output [[$load findITerm Y] getNet]
                if {$load_output ne "NULL"} {
                    lappend names [$load_output getName]
                }
            }
        }
    }
    foreach text $names {
        if {[regexp $sync_first [string map {\\ ""} $text]]} {
            dict set synchronizers $name 1
            break
        }
    }

    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y $gate]
}
utl::info FLW 917 "scan_stitch: [dict size $synchronizers] first synchronizer stages kept off chain ends"

# ============================================================================
# Chain order
# ============================================================================
# Each domain is cut into strips across the edge that holds its scan inputs,
# one chain a strip, taken in the ports' order. The chain runs serpentine in
# bands away from that edge and back. Where the scan outputs lie on the same
# edge, it covers one half of its strip on the way out and the other on the
# way back, so that both of its ends lie near the ports.
set die [$block getDieArea]
set chains {}
dict for {clock flops} $domains {
    set bits  [dict get $chain_plan $clock]
    set count [llength $flops]
    set total [llength $bits]
    if {$count > $chain_max * $total} {
        utl::error FLW 918 "scan_stitch: $count $clock flops exceed $total chains of $chain_max"
    }

    # Edges of the domain's scan ports
    set port_at {}
    foreach bit $bits {
        foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
            if {[$block findBTerm $port] eq "NULL"} {
                utl::error FLW 926 "scan_stitch: $design has no port $port"
            }
        }
        dict set port_at $bit [scan_port_location $block "scan_in\[$bit\]"]
    }
    set edge     [scan_port_edge $block [lmap bit $bits {string cat "scan_in\[" $bit "\]"}]]
    set out_edge [scan_port_edge $block [lmap bit $bits {string cat "scan_out\[" $bit "\]"}]]
    set along_index [expr {$edge in {south north} ? 1 : 2}]

    # Position along the edge and depth away from it
    set placed {}
    foreach flop $flops {
        lassign $flop inst x y gate
        switch $edge {
            south { set depth [expr {$y - [$die yMin]}] }
            north { set depth [expr {[$die yMax] - $y}] }
            west  { set depth [expr {$x - [$die xMin]}] }
            east  { set depth [expr {[$die xMax] - $x}] }
        }
        lappend placed [list $inst [lindex $flop $along_index] $depth $gate]
    }
    set placed [lsort -integer -index 1 $placed]
    set bits [lsort -command [list apply {{port_at index a b} {
        expr {[lindex [dict get $port_at $a] $index] - [lindex [dict get $port_at $b] $index]}
    }} $port_at [expr {$along_index - 1}]] $bits]

    set start 0
    for {set strip 0} {$strip < $total} {incr strip} {
        set size [expr {$count / $total + ($strip < $count % $total ? 1 : 0)}]
        set members [lrange $placed $start [expr {$start + $size - 1}]]
        incr start $size

        # Band height for the strip's flop density
        set along_low  [lindex $members 0 1]
        set along_high [lindex $members end 1]
        set by_depth   [lsort -integer -index 2 $members]
        set area [expr {max(1.0, double($along_high - $along_low)) \
                      * max(1.0, double([lindex $by_depth end 2] - [lindex $by_depth 0 2]))}]
        set band [expr {max(1, int(sqrt(3.0 * $area / max(1, $size))))}]

        # Passes over the strip, one clock gate branch at a time, so that a
        # chain changes branch only between passes
        if {$out_edge eq $edge} {
            set half  [expr {($size + 1) / 2}]
            set parts [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
        } else {
            set parts [list $members]
        }
        set branches [lsort -unique [lmap member $members {lindex $member 3}]]
        set passes {}
        foreach part $parts {
            foreach branch $branches {
                set pass [lsearch -all -inline -exact -index 3 $part $branch]
                if {[llength $pass]} {
                    lappend passes $pass
                }
            }
            set branches [lreverse $branches]
        }
        set order {}
        set outward 1
        foreach pass $passes {
            lappend order {*}[scan_serpentine $pass $band $outward]
            set outward [expr {!$outward}]
        }

        # The end drives a port, so it is never a synchronizer's first stage
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $synchronizers [[lindex $order $last 0] getName]]} break
        }
        if {$last < 0} {
            utl::error FLW 920 "scan_stitch: a $clock chain holds only synchronizer stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        lappend chains [list ${clock}_$strip [lindex $bits $strip] $order]
    }
}

# ============================================================================
# Stitch
# ============================================================================
# Branches behind the clock gates share the edge of their clock, and the
# tree balances them, so chains cross them without lockup latches. The flow
# mode leaves scan_en free, so hold repair covers those hops.
set buffer_master [$db findMaster $chain_buffer]
set lines {}
foreach chain $chains {
    lassign $chain chain_name bit order

    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $in_port connect $net
    }

    set crossings 0
    set wire 0
    set previous ""
    foreach member $order {
        lassign $member inst along depth gate
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net

        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $net
        }
        if {$previous ne ""} {
            lassign [[lindex $previous 0] getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {[lindex $previous 3] ne $gate} {
                incr crossings
            }
        }
        set previous $member
    }

    # The RTL ties the port low: its tie cell, and any port buffer after it,
    # give way to a buffer from the chain's last flop
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set out_net  [$out_port getNet]
    set driven   $out_net
    set driver   [scan_net_driver $driven]
    while {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[llength [$driven getITerms]] != 1} {
            utl::error FLW 921 "scan_stitch: scan_out\[$bit\] shares [$driven getName] with other loads"
        }
        set upstream "NULL"
        if {[regexp {^(BUF|HB)} $master]} {
            set upstream [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $master]} {
            utl::error FLW 928 "scan_stitch: scan_out\[$bit\] is driven by [$inst getName] ($master), not by a tie cell"
        }
        odb::dbInst_destroy $inst
        if {$driven ne $out_net} {
            odb::dbNet_destroy $driven
        }
        set driven $upstream
        set driver [expr {$driven eq "NULL" ? "NULL" : [scan_net_driver $driven]}]
    }
    set last [lindex $order end 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    set length [llength $order]
    lappend lines "chain $chain_name scan_in\[$bit\] scan_out\[$bit\] $length inversions $length"
    utl::info FLW 922 [format "scan_stitch: chain %s scan_in\[%d\] to scan_out\[%d\], %d flops, %d clock gate branch changes, %.0f um between flops" \
        $chain_name $bit $bit $length $crossings [expr {$wire / double([$block getDbUnitsPerMicron])}]]
}

# ============================================================================
# Scan enable tree
# ============================================================================
# One buffer for each chain, and below it one for every group of flops that
# follow each other on the chain, so that repair starts from small nets
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 927 "scan_stitch: $design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}
set root_master [$db findMaster $enable_root]
set leaf_master [$db findMaster $enable_leaf]
foreach chain $chains {
    lassign $chain chain_name bit order
    set root [scan_buffer $block $root_master "scan_enable_buffer_$bit" $enable_net "scan_enable_$bit" \
        [lmap member $order {lindex $member 0}]]
    set root_net [[$root findITerm Y] getNet]

    for {set first 0} {$first < [llength $order]} {incr first $enable_group} {
        set group [lmap member [lrange $order $first [expr {$first + $enable_group - 1}]] {lindex $member 0}]
        set number [expr {$first / $enable_group}]
        set leaf [scan_buffer $block $leaf_master "scan_enable_buffer_${bit}_$number" $root_net \
            "scan_enable_${bit}_$number" $group]
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach inst $group {
            set enable_input [$inst findITerm SE]
            if {[$enable_input getNet] ne "NULL"} {
                $enable_input disconnect
            }
            $enable_input connect $leaf_net
        }
    }
}

# ============================================================================
# Chains through hardened blocks
# ============================================================================
# A block's chain file lies in its own build folder. Its chains join the
# list under the top ports that their pins reach.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm "scan_in\[0\]"] eq "NULL"} continue
    set block_file [file join $::env(BUILD_PATH) [$master getName] scan_chains.txt]
    if {![file exists $block_file]} {
        utl::error FLW 923 "scan_stitch: $block_file not found for [$inst getName]"
    }
    foreach line [split [read [open $block_file]] "\n"] {
        if {![regexp {^chain\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+inversions\s+(\d+)$} $line -> name pin_in pin_out length inversions]} continue
        set port_in  [scan_port_of [[$inst findITerm $pin_in] getNet] 1]
        set port_out [scan_port_of [[$inst findITerm $pin_out] getNet] 0]
        if {$port_in eq "" || $port_out eq ""} {
            utl::error FLW 924 "scan_stitch: [$inst getName] $pin_in or $pin_out reaches no top port"
        }
        lappend lines "chain [string map {\\ ""} [$inst getName]]:$name $port_in $port_out $length inversions $inversions"
    }
}

set file [open $chain_file w]
puts $file "# $design scan chains: name, scan input, scan output, flops, inversions"
puts $file [join $lines "\n"]
close $file
utl::info FLW 925 "scan_stitch: [llength $lines] chains written to $chain_file"

# Supply pins of the new buffers
global_connect

# The level's own cell moves after global placement, if it has any
set level_moves [file join [file dirname [info script]] $design gates.tcl]
if {[file exists $level_moves]} {
    source $level_moves
}

# Pin buffers on port nets that the stitch or the placer left long
source [file join [file dirname [info script]] port_buffers.tcl]
