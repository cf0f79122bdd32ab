# ----------------------------------------------------------------------------
# slvt_swaps.tcl  SLVT flavor swaps on paths short of setup
# ----------------------------------------------------------------------------

# Cells on paths under the setup target take the SLVT flavor of their
# master, in rounds until none is left to swap. The footprint and pins stay,
# so no wire changes. Hold buffers keep theirs. With capture set, the
# capturing register swaps too. Returns the number of swaps.
proc slvt_swaps {target capture} {
    set total 0
    for {set round 0} {$round < 20} {incr round} {
        set cells [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                          -slack_max $target] {
            set points [get_property $path points]
            foreach point $points {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" && !($capture && $point eq [lindex $points end])} {
                    continue
                }
                set inst [get_cells -quiet -of_objects $pin]
                if {$inst ne "" && ![string match *hold* [get_full_name $inst]]} {
                    dict set cells [get_full_name $inst] $inst
                }
            }
        }
        set swapped 0
        foreach inst [dict values $cells] {
            set master [get_property [get_lib_cells -of_objects $inst] name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
                continue
            }
            set faster [get_lib_cells -quiet */${stem}SL]
            if {$faster eq ""} {
                continue
            }
            replace_cell $inst [lindex $faster 0]
            incr swapped
        }
        incr total $swapped
        if {$swapped == 0} {
            break
        }
    }
    return $total
}
