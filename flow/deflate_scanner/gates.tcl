# ----------------------------------------------------------------------------
# gates.tcl  Top clock gate copies beside their registers
# ----------------------------------------------------------------------------
# Sourced by scan_stitch.tcl after global placement. A top unit's registers
# spread along much of the spine, and the tree below its one gate clocked
# the far registers up to 200 ps after the near ones. Each gate's registers
# are split along x into groups at most 40 um wide and 240 strong, and every
# group after the first gets a copy of the gate on the same CLK, ENA and SE
# nets, placed at the group's centre. A copy takes its gate's name with
# _part1, _part2 and so on, and its output net the same suffix. Resizing
# after this step buffers the longer ENA and SE nets.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_box   [$block getCoreArea]
set group_span [expr {round(40 * $dbu)}]
set group_load 240
set group_least 8

set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    utl::error FLW 943 "gates.tcl: no clock gate found"
}

set copies 0
foreach gate $gates {
    set master [$gate getMaster]
    set output [[$gate findITerm GCLK] getNet]
    set sinks  {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] valid x y
            lappend sinks [list $x $y $iterm]
        }
    }

    # Groups along x
    set groups {}
    set group  {}
    foreach sink [lsort -integer -index 0 $sinks] {
        if {[llength $group] && ([lindex $sink 0] - [lindex $group 0 0] > $group_span || [llength $group] >= $group_load)} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    lappend groups $group

    # A small group joins its neighbour
    # A small group joins its neighbour unless the two together would span
    # more than two group widths: merged small groups of the lanes' credit
    # registers spanned 148 um under one leaf buffer and read 99.8 ps of
    # clock slew at TT (run R28).
    set merged {}
    foreach group $groups {
        set small [expr {[llength $merged] && ([llength $group] < $group_least || [llength [lindex $merged end]] < $group_least)}]
        if {$small && [lindex $group end 0] - [lindex $merged end 0 0] <= 2 * $group_span} {
            lset merged end [concat [lindex $merged end] $group]
        } else {
            lappend merged $group
        }
    }

    set index 0
    foreach group $merged {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 0]}]
            set sum_y [expr {$sum_y + [lindex $sink 1]}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]

        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_part$index"]
            set net  [odb::dbNet_create $block "[$output getName]_part$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                [lindex $sink 2] connect $net
            }
            incr copies
        }

        # Nearest row and site; detailed placement legalizes
        set row [lindex $rows 0 1]
        foreach entry $rows {
            if {[lindex $entry 0] <= $centre_y - [$master getHeight] / 2} {
                set row [lindex $entry 1]
            }
        }
        set site_width [[$row getSite] getWidth]
        set row_x      [lindex [$row getOrigin] 0]
        set x [expr {$row_x + round(($centre_x - [$master getWidth] / 2.0 - $row_x) / double($site_width)) * $site_width}]
        set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - [$master getWidth]))}]
        $copy setOrient [$row getOrient]
        $copy setLocation $x [lindex [$row getOrigin] 1]
        $copy setPlacementStatus PLACED
        incr index
    }
}
utl::info FLW 944 "gates.tcl: $copies copies added to [llength $gates] clock gates"
