# ----------------------------------------------------------------------------
# floorplan_figures.tcl  Outline, utilization, channel and spine figures
# ----------------------------------------------------------------------------
# Run as: FIGURES_ODB=X.odb FIGURES_REPORT=X.txt openroad -no_init -exit scripts/floorplan_figures.tcl

# Planned figures of the specification (top sizes with the 182.016 um lane),
# in um and percent
set utilization_target    52.0
set utilization_tolerance 6.0
set channel_max           12.0
set spine_planned         54.144
set west_planned          60.672
set plan_tolerance        0.5
set lanes_planned         8

foreach name {FIGURES_ODB FIGURES_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
if {![file exists $::env(FIGURES_ODB)]} {
    puts "FAIL  $::env(FIGURES_ODB) not found"
    exit 1
}

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lines {}
set failed 0

proc um {value} { return [expr {$value / double($::dbu)}] }

proc figure {ok name value detail} {
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} { set ::failed 1 }
    lappend ::lines [format "%-4s  %-22s %10s  %s" $verdict $name $value $detail]
}

proc info_line {name value detail} {
    lappend ::lines [format "%-4s  %-22s %10s  %s" "" $name $value $detail]
}

proc box {object} {
    set rect [$object getBBox]
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# ============================================================================
# Outline
# ============================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set die_w  [expr {$die_x1 - $die_x0}]
set die_h  [expr {$die_y1 - $die_y0}]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {$die_w <= 0 || $die_h <= 0} {
    puts "FAIL  the database has no die area"
    exit 1
}
set level [$block getName]
info_line die  [format "%.3f x %.3f" $die_w $die_h] "um"
info_line core [format "%.3f x %.3f" $core_w $core_h] "um"

# ============================================================================
# Lane: square outline and utilization
# ============================================================================
# Utilization counts standard cells and SRAMs over the core area, as the
# plan sizes it. Taps, fillers and decaps are left out.
if {$level eq "scanner_lane"} {
    figure [expr {abs($die_w - $die_h) <= 0.001}] outline [format "%.3f" [expr {$die_w / $die_h}]] "width to height, square planned"

    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    if {$cell_area == 0.0} {
        puts "FAIL  no standard cells in $level"
        exit 1
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
    info_line cell_area  [format "%.1f" $cell_area] "um2 of standard cells"
    info_line macro_area [format "%.1f" $macro_area] "um2 of SRAM"
    figure [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
        [format "%.1f%%" $utilization] [format "target %.0f%%, accepted %.0f to %.0f%%" \
        $utilization_target [expr {$utilization_target - $utilization_tolerance}] [expr {$utilization_target + $utilization_tolerance}]]

# ============================================================================
# Top: 2:1 outline, channels, spine and west column
# ============================================================================
} elseif {$level eq "deflate_scanner"} {
    figure [expr {abs($die_w - 2.0 * $die_h) <= 0.001}] outline [format "%.3f" [expr {$die_w / $die_h}]] "width to height, 2:1 planned"

    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "scanner_lane"} {
            lappend lanes [list [$inst getName] {*}[box $inst]]
        }
    }
    if {[llength $lanes] != $lanes_planned} {
        puts "FAIL  [llength $lanes] scanner_lane instances, $lanes_planned planned"
        exit 1
    }

    # Rows by height: the upper four form the north row
    set lanes [lsort -real -index 2 $lanes]
    set south [lsort -real -index 1 [lrange $lanes 0 3]]
    set north [lsort -real -index 1 [lrange $lanes 4 7]]

    foreach row {north south} {
        set previous {}
        foreach lane [set $row] {
            lassign $lane name x0 y0 x1 y1
            if {$previous ne {}} {
                lassign $previous west_name wx0 wy0 wx1 wy1
                set gap [expr {$x0 - $wx1}]
                figure [expr {$gap <= $channel_max && $gap >= 0.0}] channel/$row [format "%.3f" $gap] \
                    "um between $west_name and $name (at most $channel_max)"
            }
            set previous $lane
        }
        set gap [expr {$die_x1 - [lindex $previous 3]}]
        figure [expr {$gap <= $channel_max && $gap >= 0.0}] channel/$row/east [format "%.3f" $gap] \
            "um from [lindex $previous 0] to the east edge (at most $channel_max)"
    }

    set north_bottom [tcl::mathfunc::min {*}[lmap lane $north {lindex $lane 2}]]
    set south_top    [tcl::mathfunc::max {*}[lmap lane $south {lindex $lane 4}]]
    set spine [expr {$north_bottom - $south_top}]
    figure [expr {abs($spine - $spine_planned) <= $plan_tolerance}] spine [format "%.3f" $spine] \
        "um between the rows ($spine_planned planned, within $plan_tolerance)"

    set lane_west [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 1}]]
    set west [expr {$lane_west - $die_x0}]
    figure [expr {abs($west - $west_planned) <= $plan_tolerance}] west_column [format "%.3f" $west] \
        "um from the west edge to the first lanes ($west_planned planned, within $plan_tolerance)"
} else {
    puts "FAIL  block $level is neither scanner_lane nor deflate_scanner"
    exit 1
}

# ============================================================================
# Report
# ============================================================================
set verdict [expr {$failed ? "FAIL" : "PASS"}]
lappend lines "FIGURES $verdict  $level  [file tail $::env(FIGURES_ODB)]"
set report [open $::env(FIGURES_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit $failed
