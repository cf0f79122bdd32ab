# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------
# ORFS sources this file inside a procedure (POST_FLOORPLAN_TCL), so the
# variables below stay local to it. SE and SI stay open until the chains are
# stitched after global placement: a scan enable net over every flop makes
# the placer's timing repair stall.
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Flip-flops by query
# ============================================================================
# DFFHQNx1..x3 and SDFHx1..x3 share drive, Vt and the inverted output. Any
# other edge-triggered register has no scan twin in the kit and stops the
# flow (none has an asynchronous reset, and the synthesis list bars DFFHQx4).
# Memories are macros and stay as they are.
set flops {}
foreach register [all_registers -edge_triggered] {
    set inst   [sta::sta_to_db_inst $register]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_(?:L|R|SL))$} $master -> drive vt]} {
        utl::error FLW 902 "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
    lappend flops $inst SDFHx${drive}_$vt
}

# ============================================================================
# Swap
# ============================================================================
# The kit's flops and scan flops differ in their pins, so dbInst swapMaster
# refuses them: each flop is rebuilt under its own name on the same nets.
set swapped 0
foreach {inst scan_name} $flops {
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 903 "scan_swap: $scan_name is not in the libraries"
    }
    set name     [$inst getName]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

utl::info FLW 904 "scan_swap: $swapped flip-flops replaced by scan flip-flops"
