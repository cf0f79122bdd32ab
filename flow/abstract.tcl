# ----------------------------------------------------------------------------
# abstract.tcl  Block LEF and one-corner Liberty from its database
# ----------------------------------------------------------------------------
# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The SDC is read without drivers
# (SDC_VIEW=abstract), which write_timing_model would count into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# Parasitics and clocks
# From the tree on (stages 4 to 6) the views carry the tree's latency, and a
# routed database has its SPEF beside it. A placed one gets estimates and an
# ideal clock.
set odb  $::env(ABSTRACT_ODB)
set spef [file rootname $odb].spef
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built [regexp {^[4-6]_} [file tail $odb]]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set views $::env(ABSTRACT_DIR)
file mkdir $views
set corner $::env(ABSTRACT_CORNER)
set liberty $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty

# Ideal clock before the tree
# Before the tree the gated branches are single unbuffered nets, and the
# timing model gives them up to 30 ns of insertion, which the top would take
# as real. A view of a placed database therefore keeps an ideal clock pin.
if {!$::clock_tree_built} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\);)}
    set count [regsub -all $pattern $text {\10.00000\20.00000\3} text]
    if {$count == 0} {
        error "no clock tree path arcs found in $liberty"
    }
    set file [open $liberty w]
    puts -nonewline $file $text
    close $file
}
# Supply pins in pieces
# The top's drop analysis draws a block's current at the middle of each of
# its pin shapes, so a strap given whole takes a lane's current at one point
# (run R28: 2.6% at the top). The LEF gives each strap as pieces of one
# pitch of the top's M7 straps, each centred on a pair, and the current
# spreads along the strap as it is drawn (estimated on R28's floorplan with
# the bumps: 0.21% against 1.73%). The lane's own database keeps whole pins.
if {$corner eq "SS"} {
    set block     [ord::get_db_block]
    set dbu       [$block getDbUnitsPerMicron]
    set top_pitch [expr {round(10.80 * $dbu)}]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
            set pieces {}
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set x_low  [$box xMin]
                set x_high [$box xMax]
                set middle [expr {($x_low + $x_high) / 2}]
                set cut    [expr {$middle - $top_pitch / 2 - $top_pitch * (($middle - $top_pitch / 2 - $x_low) / $top_pitch)}]
                set start  $x_low
                while {$cut < $x_high} {
                    if {$cut > $start} {
                        lappend pieces [list $layer $start [$box yMin] $cut [$box yMax]]
                        set start $cut
                    }
                    incr cut $top_pitch
                }
                lappend pieces [list $layer $start [$box yMin] $x_high [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
            set split_pin [odb::dbBPin_create $bterm]
            foreach piece $pieces {
                odb::dbBox_create $split_pin {*}$piece
            }
            $split_pin setPlacementStatus FIRM
        }
        puts "abstract.tcl: $name pins in [llength [[lindex [$bterm getBPins] 0] getBoxes]] pieces"
    }
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
