# ----------------------------------------------------------------------------
# gates.tcl  Unit group clock gates beside the lane's clock pin
# ----------------------------------------------------------------------------
# Sourced by scan_stitch.tcl after global placement. The plan puts each
# unit group's gate next to the clock pin, where the tree's root buffer goes
# (clock.tcl). The placer had left them 75 to 85 um away, with test_mode and
# the root net stretched to them. Each gate moves to a row three rows above
# the core's bottom edge, 3 um steps either side of the pin, on the site
# grid; detailed placement then legalizes it and its neighbours.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_box  [$block getCoreArea]
set pin_box   [[$block findBTerm core_clk] getBBox]
set pin_x     [$pin_box xCenter]

set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows      [lsort -integer -index 0 $rows]
lassign [lindex $rows 3] gate_y gate_row
set site_w    [[$gate_row getSite] getWidth]
set row_x     [lindex [$gate_row getOrigin] 0]
set gate_step [expr {round(3.0 * $dbu)}]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    utl::error FLW 941 "gates.tcl: no clock gate found"
}

set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set side   [expr {$index % 2 == 0 ? -1 : 1}]
    set centre [expr {$pin_x + $side * (1 + $index / 2) * $gate_step}]
    set x      [expr {$row_x + round(($centre - [[$inst getMaster] getWidth] / 2 - $row_x) / double($site_w)) * $site_w}]
    $inst setOrient [$gate_row getOrient]
    $inst setLocation $x $gate_y
    $inst setPlacementStatus PLACED
    utl::info FLW 942 [format "gates.tcl: %s at %.3f %.3f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
    incr index
}
