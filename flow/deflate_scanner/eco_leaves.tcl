# ----------------------------------------------------------------------------
# eco_leaves.tcl  Clock leaves split on the top's routed database
# ----------------------------------------------------------------------------
# The repair stage (flow/eco.tcl) sources this file as its global-route hook
# at the top (ECO_HOOK in flow/backend.mk), on the routed database and its
# extraction, before its own edits. It runs the top's hook first, so that
# the routing layers and trunk rules stay those of the global-route stage.
source [file join [file dirname [file normalize [info script]]] route_global.tcl]

# Leaf nets of the register tree are routed as signals. A leaf of the
# stitcher's gated clock spanned 84 um around its buffer, with one register
# 33 um from the other twelve, and the repair stage's reroute ran it on M2
# and M3 (4.3 kOhm with the extraction's 17.2 ohm a cut): its clock pins
# took up to 100.4 ps at TT, against 60 ps (run R49). The constraints'
# clock-path transition limit (70 ps) did not flag it: on R49's final
# database, with these pins at 104 ps at SS, report_check_types -max_slew
# listed no clock pin. Slews are therefore read here pin by pin. In R49's
# layout nine leaf nets spanned over 50 um with their driver (54 to 89 um,
# 5 to 21 registers each); the median leaf spans 16.6 um.
#
# A leaf whose driver and loads span more than leaf_span, or with a clock
# pin over leaf_slew at any corner on the routed wires, is split: its loads
# are cut in two around the two loads farthest apart, again and again,
# until each group spans at most group_span. The group nearest the driver
# keeps it, and the driver moves to that group's centre; each other group
# gets a copy of the driver at its own centre, fed from the driver's input
# net. Every copy is thus one buffer from the same gate, as deep in the
# tree as the leaf it came from, and stays under the same clock gate.
set leaf_span   [expr {[info exists ::env(ECO_LEAF_SPAN)]  ? $::env(ECO_LEAF_SPAN)  : 50.0}]
set group_span  [expr {[info exists ::env(ECO_GROUP_SPAN)] ? $::env(ECO_GROUP_SPAN) : 40.0}]
set leaf_slew   [expr {[info exists ::env(ECO_LEAF_SLEW)]  ? $::env(ECO_LEAF_SLEW)  : 50.0}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc leaf_xy {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Half perimeter of a list of {x y} points, in database units
proc leaf_spread {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Centre of a group's registers; its dummy loads (marked so) do not count
proc group_centre {group} {
    set points {}
    foreach load $group {
        if {[lindex $load 3] ne "dummy"} {
            lappend points [lrange $load 1 2]
        }
    }
    return [leaf_centre $points]
}

# Two groups around the two loads farthest apart, each load to the nearer
# centre, five rounds. Loads are {name x y}, sorted by name, so the cut
# repeats exactly.
proc leaf_bisect {loads} {
    set best -1
    foreach a $loads {
        foreach b $loads {
            set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
            if {$d > $best} {
                set best $d
                set centres [list [lrange $a 1 2] [lrange $b 1 2]]
            }
        }
    }
    for {set round 0} {$round < 5} {incr round} {
        set groups [list {} {}]
        foreach load $loads {
            lassign $load name x y
            set near 0
            set nearest 1e30
            foreach index {0 1} {
                lassign [lindex $centres $index] cx cy
                set d [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$d < $nearest} {
                    set nearest $d
                    set near $index
                }
            }
            lset groups $near [concat [lindex $groups $near] [list $load]]
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
            error "eco_leaves.tcl: a cut left an empty group"
        }
        set centres [lmap group $groups {leaf_centre [lmap load $group {lrange $load 1 2}]}]
    }
    return $groups
}

proc leaf_groups {loads limit} {
    if {[llength $loads] < 2 || [leaf_spread [lmap load $loads {lrange $load 1 2}]] <= $limit} {
        return [list $loads]
    }
    set result {}
    foreach group [leaf_bisect $loads] {
        lappend result {*}[leaf_groups $group $limit]
    }
    return $result
}

# Leaves: clock nets driven by one buffer whose loads are all register or
# macro clock pins, or the tree builder's dummy loads
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver  ""
    set loads   {}
    set dummies {}
    set leaf    1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$driver ne "" || ![regexp {^BUF} [$master getName]]} {
                set leaf 0
            }
            set driver $iterm
        } elseif {[regexp {^INV} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
            # The tree builder's dummy load, an inverter with no output net
            lappend dummies $iterm
        } elseif {[$master isBlock] || [regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
            set leaf 0
        } else {
            lappend loads $iterm
        }
    }
    if {$leaf && $driver ne "" && [llength $loads] > 0 && [llength [$net getBTerms]] == 0} {
        lappend leaves [list $net $driver $loads $dummies]
    }
}

# The global router follows the edits from here, and routes the nets that
# they touch at the end of this file
global_route -start_incremental
set moved  {}
set split  0
set copies 0
foreach leaf $leaves {
    lassign $leaf net driver loads dummies
    set points [list [leaf_xy $driver]]
    set rows {}
    set worst 0.0
    foreach iterm $loads {
        set xy [leaf_xy $iterm]
        lappend points $xy
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend rows [list $name {*}$xy]
        set slew [get_property [sta::find_pin $name] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    set span [expr {[leaf_spread $points] / double($dbu)}]
    if {$span <= $leaf_span && $worst <= $leaf_slew} {
        continue
    }
    set rows   [lsort -index 0 $rows]
    set groups [leaf_groups $rows [expr {$group_span * $dbu}]]

    # A dummy load joins the group whose centre lies nearest to it
    foreach iterm $dummies {
        lassign [leaf_xy $iterm] x y
        set near 0
        set nearest 1e30
        set index 0
        foreach group $groups {
            lassign [group_centre $group] cx cy
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$d < $nearest} {
                set nearest $d
                set near $index
            }
            incr index
        }
        lset groups $near [concat [lindex $groups $near] \
            [list [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y dummy]]]
    }

    # The driver keeps the group whose centre lies nearest to it
    lassign [leaf_xy $driver] dx dy
    set keep 0
    set nearest 1e30
    set index 0
    foreach group $groups {
        lassign [group_centre $group] cx cy
        set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$d < $nearest} {
            set nearest $d
            set keep $index
        }
        incr index
    }

    set inst   [$driver getInst]
    set master [$inst getMaster]
    set input  ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
            set input [$iterm getNet]
        }
    }
    if {$input eq "" || $input eq "NULL"} {
        error "eco_leaves.tcl: the driver [$inst getName] of [$net getName] has no input net"
    }
    set index 0
    foreach group $groups {
        lassign [group_centre $group] cx cy
        set x [expr {int($cx - [$master getWidth] / 2)}]
        set y [expr {int($cy - [$master getHeight] / 2)}]
        if {$index == $keep} {
            set cell $inst
        } else {
            set cell [odb::dbInst_create $block $master eco_leaf_$copies]
            set output [odb::dbNet_create $block eco_leaf_net_$copies]
            $output setSigType CLOCK
            foreach iterm [$cell getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
                    $iterm connect $input
                } elseif {[$iterm getIoType] eq "OUTPUT"} {
                    $iterm connect $output
                }
            }
            foreach load $group {
                [sta::sta_to_db_pin [sta::find_pin [lindex $load 0]]] connect $output
            }
            incr copies
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend moved $cell
        puts [format "eco_leaves.tcl: %s, %d loads at %.1f %.1f um" [$cell getName] [llength $group] \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        incr index
    }
    puts [format "eco_leaves.tcl: %s spanned %.1f um with its driver, worst clock pin %.1f ps: %d groups" \
        [$net getName] $span $worst [llength $groups]]
    incr split
}
puts "eco_leaves.tcl: $split of [llength $leaves] leaves split, $copies driver copies"

# Only the moved drivers and their copies are legalized; every other cell
# stays where it was routed
if {[llength $moved] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach cell $moved {
        lassign [$cell getLocation] x y
        puts [format "eco_leaves.tcl: %s legalized at %.2f %.2f um" [$cell getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
global_route -end_incremental
