# ----------------------------------------------------------------------------
# io.tcl  Top pins on the west edge, beside the interface column
# ----------------------------------------------------------------------------
# Every top pin is on the west edge. The fabric buses sit at the middle,
# level with the FIFOs in the west column and the spine behind them; test
# and reset pins sit above and below them.

set north_group {scan_in* scan_en test_mode core_rst_n}
set middle_group {stream_valid stream_ready stream_data* fabric_clk fabric_rst_n core_clk result_valid result_ready result_data*}
set south_group {scan_out*}

set block [ord::get_db_block]
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set third [expr {$die_height / 3.0}]

set_io_pin_constraint -pin_names [ports_of $south_group]  -region left:0-[expr {$third}]
set_io_pin_constraint -pin_names [ports_of $middle_group] -region left:[expr {$third}]-[expr {2 * $third}]
set_io_pin_constraint -pin_names [ports_of $north_group]  -region left:[expr {2 * $third}]-$die_height
set_io_pin_constraint -group -order -pin_names [ports_of {stream_data*}]
set_io_pin_constraint -group -order -pin_names [ports_of {result_data*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
