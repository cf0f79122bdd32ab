# ----------------------------------------------------------------------------
# port_buffers.tcl  A buffer at each pin whose net reaches far into the core
# ----------------------------------------------------------------------------
# Sourced at the end of scan_stitch.tcl, after global placement and before
# repair. Repair leaves a net on a port as it is, so a port whose only cells
# lie far from its pin keeps a long, slow wire: the scan outputs after the
# stitch (up to 174 um in the placed lane, 415 ps), test_mode into the
# clock gates (188 ps) and a few registered outputs (158 ps), against the
# 150 ps limit. A buffer next to the pin takes the port net; the long net
# behind it is an ordinary net that repair then buffers.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_box   [$block getCoreArea]
set pin_reach  [expr {round(45.0 * $dbu)}]
set pin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_ports [$bterm getName]]} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue

    set box   [$bterm getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set far 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] valid x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far <= $pin_reach} continue

    # The buffer's input or output takes the port net; the cells move to a
    # net of their own
    set name   "port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $pin_master $name]
    set inner  [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set x [expr {min(max($pin_x - [$pin_master getWidth] / 2, [$core_box xMin]), [$core_box xMax] - [$pin_master getWidth])}]
    set y [expr {min(max($pin_y - [$pin_master getHeight] / 2, [$core_box yMin]), [$core_box yMax] - [$pin_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
    utl::info FLW 931 [format "port_buffers: %s, cells up to %.1f um from the pin" [$bterm getName] [expr {$far / double($dbu)}]]
}
utl::info FLW 932 "port_buffers: $buffered pins buffered"
global_connect
