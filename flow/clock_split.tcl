# ----------------------------------------------------------------------------
# clock_split.tcl  Clock net split by load groups
# ----------------------------------------------------------------------------
# The timer does not apply the constraints' clock-path transition limit
# (70 ps at every corner): with it, report_check_types -max_slew holds
# clock pins to the design's 150 ps. Slews are therefore read here pin by
# pin, on whatever parasitics the session holds, and the project's clock
# transition check (scripts/clock_slew.tcl) holds the final database to the
# limit.
#
# A net is split when its clock pins read over its kind's slew target, or,
# for a leaf, when its driver and loads span more than leaf_span. Its loads
# are cut in two around the two loads farthest apart, again and again,
# until each group spans at most group_span. The group nearest the driver
# keeps it, and each other group gets a copy of the driver, fed from the
# driver's input net, with the net's routing rule. Every copy is thus one
# buffer from the same parent, as deep in the tree as the net it came from,
# and stays under the same clock gate.
#
# A leaf's driver and copies stand at their groups' centres. A tree net's
# driver stays where it is and its copies stand beside it: on the lane's
# global route of run R51, copies at their groups' centres took the parent
# nets to 107.4 ps, and a moved gate buffer left its own input net at
# 374 ps, where copies beside the driver kept every parent at 56.0 ps.
#
# Nets into a hardened block or an SRAM are left alone: the top's repair
# stage sizes the drivers of the lanes' clock pins to one arrival, and the
# SRAMs have buffers of their own.

# ============================================================================
# Geometry
# ============================================================================
proc split_xy {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Half perimeter of a list of {x y} points, in database units
proc split_spread {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Centre of a group's loads; its dummy loads (marked so) do not count
proc split_group_centre {group} {
    set points {}
    foreach load $group {
        if {[lindex $load 3] ne "dummy"} {
            lappend points [lrange $load 1 2]
        }
    }
    return [split_centre $points]
}

# Two groups around the two loads farthest apart, each load to the nearer
# centre, five rounds. Loads are {name x y}, sorted by name, so the cut
# repeats exactly.
proc split_bisect {loads} {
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
            error "clock_split.tcl: a cut left an empty group"
        }
        set centres [lmap group $groups {split_centre [lmap load $group {lrange $load 1 2}]}]
    }
    return $groups
}

proc split_groups {loads limit} {
    if {[llength $loads] < 2 || [split_spread [lmap load $loads {lrange $load 1 2}]] <= $limit} {
        return [list $loads]
    }
    set result {}
    foreach group [split_bisect $loads] {
        lappend result {*}[split_groups $group $limit]
    }
    return $result
}

# ============================================================================
# Candidate nets
# ============================================================================
# Clock nets driven by one buffer and no port: leaves, whose loads are all
# register clock pins or the tree builder's dummy loads, and tree nets,
# whose loads include buffers, inverters or clock gates
proc split_candidates {} {
    set result {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver  ""
        set loads   {}
        set dummies {}
        set usable  1
        set kind    leaf
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {$driver ne "" || ![regexp {^BUF} [$master getName]]} {
                    set usable 0
                }
                set driver $iterm
            } elseif {[regexp {^INV} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
                # The tree builder's dummy load, an inverter with no output net
                lappend dummies $iterm
            } elseif {[$master isBlock]} {
                set usable 0
            } else {
                if {[regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
                    set kind tree
                }
                lappend loads $iterm
            }
        }
        if {$usable && $driver ne "" && [llength $loads] > 0 && [llength [$net getBTerms]] == 0} {
            lappend result [list $net $driver $loads $dummies $kind]
        }
    }
    return $result
}

# ============================================================================
# Split
# ============================================================================
# Settings: leaf_span (um, or none), leaf_slew and tree_slew (ps, or none
# to leave that kind alone), group_span (um), prefix of the copies' names,
# and tool, the name that the log lines carry. Returns the cells that were
# added or moved.
proc split_clock_nets {settings} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set tool  [dict get $settings tool]
    set leaf_span  [dict get $settings leaf_span]
    set leaf_slew  [dict get $settings leaf_slew]
    set tree_slew  [dict get $settings tree_slew]
    set group_span [dict get $settings group_span]
    set prefix     [dict get $settings prefix]

    set candidates [split_candidates]
    set moved  {}
    set split  0
    set copies 0
    foreach candidate $candidates {
        lassign $candidate net driver loads dummies kind
        if {$kind eq "tree" && $tree_slew eq "none"} {
            continue
        }
        if {$kind eq "leaf" && $leaf_slew eq "none"} {
            continue
        }
        set points [list [split_xy $driver]]
        set rows {}
        set worst 0.0
        foreach iterm $loads {
            set xy [split_xy $iterm]
            lappend points $xy
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend rows [list $name {*}$xy]
            set slew [get_property [sta::find_pin $name] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        set span [expr {[split_spread $points] / double($dbu)}]
        if {$kind eq "leaf" && ($leaf_span eq "none" || $span <= $leaf_span) && $worst <= $leaf_slew} {
            continue
        }
        if {$kind eq "tree" && $worst <= $tree_slew} {
            continue
        }
        set rows   [lsort -index 0 $rows]
        set groups [split_groups $rows [expr {$group_span * $dbu}]]
        if {$kind eq "tree" && [llength $groups] < 2} {
            puts [format "%s: %s net %s spans %.1f um with its driver, worst clock pin %.1f ps, one group: not split" \
                $tool $kind [$net getName] $span $worst]
            continue
        }

        # A dummy load joins the group whose centre lies nearest to it
        foreach iterm $dummies {
            lassign [split_xy $iterm] x y
            set near 0
            set nearest 1e30
            set index 0
            foreach group $groups {
                lassign [split_group_centre $group] cx cy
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
        lassign [split_xy $driver] dx dy
        set keep 0
        set nearest 1e30
        set index 0
        foreach group $groups {
            lassign [split_group_centre $group] cx cy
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
            error "$tool: the driver [$inst getName] of [$net getName] has no input net"
        }
        set index 0
        foreach group $groups {
            lassign [split_group_centre $group] cx cy
            if {$kind eq "tree"} {
                set cx $dx
                set cy $dy
            }
            set x [expr {int($cx - [$master getWidth] / 2)}]
            set y [expr {int($cy - [$master getHeight] / 2)}]
            if {$index == $keep} {
                set cell $inst
            } else {
                set cell [odb::dbInst_create $block $master ${prefix}_$copies]
                set output [odb::dbNet_create $block ${prefix}_net_$copies]
                $output setSigType CLOCK
                if {[$net getNonDefaultRule] ne "NULL"} {
                    $output setNonDefaultRule [$net getNonDefaultRule]
                }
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
            if {$index != $keep || $kind eq "leaf"} {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                lappend moved $cell
            }
            puts [format "%s: %s, %d loads at %.1f %.1f um" $tool [$cell getName] [llength $group] \
                [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            incr index
        }
        puts [format "%s: %s net %s spanned %.1f um with its driver, worst clock pin %.1f ps: %d groups" \
            $tool $kind [$net getName] $span $worst [llength $groups]]
        incr split
    }
    puts "$tool: $split of [llength $candidates] clock nets split, $copies driver copies"
    return $moved
}

# Only the given cells are legalized; every other cell stays where it was
proc split_legalize {moved tool} {
    if {[llength $moved] == 0} {
        return
    }
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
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
        puts [format "%s: %s legalized at %.2f %.2f um" $tool [$cell getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
