# ----------------------------------------------------------------------------
# floorplan.tcl  Lane SRAM placement from the data flow
# ----------------------------------------------------------------------------
# West and east edges: three 256x64 each, pin edges facing inward. The lower
# two of each side are window bank ways, next to the south pins that the
# crossbar's remote reads and the fills use. The upper one of each side is a
# transition table copy, with the DFA tracks between the two copies.
# North edge: the two 256x32 literal/length tables with their pin edges
# facing a shared channel above the token decoder, the 64x28 distance table
# beside them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_centre [expr {($core_left + $core_right) / 2.0}]

# Width of the channel between the literal tables' pin edges
set table_channel 14.0
# Gap between the distance table and the back of the east literal table
set distance_gap 4.0

# SRAMs by master, in name order
proc lane_srams {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set window_ways  [lane_srams fakeram_256x64  {*bank*}]
set transition   [lane_srams fakeram_256x64  {*table_*}]
set literal      [lane_srams fakeram7_256x32 {*}]
set distance     [lane_srams fakeram7_64x28  {*}]

foreach {name list count} [list window $window_ways 4 transition $transition 2 literal $literal 2 distance $distance 1] {
    if {[llength $list] != $count} {
        error "floorplan.tcl: expected $count $name SRAMs, found [llength $list]: $list"
    }
}

# Positions snap to the M5 track pitch, so the macros' M4 pins and the M5
# straps above them keep one alignment
proc snap {value} {
    return [format %.3f [expr {ceil($value / 0.048 - 1e-6) * 0.048}]]
}

proc put {name x y orient} {
    place_macro -macro_name $name -location [list [snap $x] [snap $y]] -orientation $orient
}

set wide_width  16.720
set wide_height 42.000

# Stacked SRAMs stand a gap apart: abutted, the upper one's lowest pin lies
# 36 nm above the lower one's blockage on M4, and the detailed router left a
# spacing violation at each of the four joins (run R24)
set stack_gap   0.960
set stack_pitch [expr {$wide_height + $stack_gap}]

# ============================================================================
# West and east columns
# ============================================================================
# fakeram pins are on the macro's west edge in R0: MY turns them east.
set west_x $core_left
set east_x [expr {floor(($core_right - $wide_width) / 0.048) * 0.048}]

put [lindex $window_ways 0] $west_x $core_bottom MY
put [lindex $window_ways 1] $west_x [expr {$core_bottom + $stack_pitch}] MY
put [lindex $window_ways 2] $east_x $core_bottom R0
put [lindex $window_ways 3] $east_x [expr {$core_bottom + $stack_pitch}] R0

put [lindex $transition 0] $west_x [expr {$core_bottom + 2 * $stack_pitch}] MY
put [lindex $transition 1] $east_x [expr {$core_bottom + 2 * $stack_pitch}] R0

# ============================================================================
# North edge
# ============================================================================
set narrow_width  8.360
set narrow_height 42.000
set table_y [expr {floor(($core_top - $narrow_height) / 0.048) * 0.048}]

put [lindex $literal 0] [expr {$core_centre - $table_channel / 2.0 - $narrow_width}] $table_y MY
put [lindex $literal 1] [expr {$core_centre + $table_channel / 2.0}] $table_y R0

set distance_height 6.000
put [lindex $distance 0] [expr {$core_centre + $table_channel / 2.0 + $narrow_width + $distance_gap}] \
    [expr {floor(($core_top - $distance_height) / 0.048) * 0.048}] R0

# Macros stay where they are for the rest of the flow
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
