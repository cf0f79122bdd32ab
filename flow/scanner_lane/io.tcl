# ----------------------------------------------------------------------------
# io.tcl  Lane pins on the south edge, grouped by interface
# ----------------------------------------------------------------------------
# The top's spine runs below the lane (the south row is mirrored), so every
# pin is on the south edge. Groups run west to east in the order of the
# lane's data flow: fill and remote read toward the window bank ways, the
# feed bus at the centre under the feed buffer, then the status and summary
# outputs of the DFA side.

set block        [ord::get_db_block]
set die          [$block getDieArea]
set die_width    [expr {[$die dx] / double([$block getDbUnitsPerMicron])}]
set signal_layer $::env(LANE_SIGNAL_PIN_LAYER)
set clock_layer  $::env(LANE_CLOCK_PIN_LAYER)

# Signal pins sit on every third M5 track (0.144 um), 1.2 um between groups
set track_offset 0.012
set track_pitch  0.048
set pin_pitch    [expr {3 * $track_pitch}]
set group_gap    1.2

# Each chain's input and output stand together between the data groups,
# in chain order from west to east, because the flow stitches chain k over
# the k-th strip of the lane and ends it near the south edge.
set groups {
    {scan_in\[0\] scan_out\[0\]}
    {fill_*}
    {scan_in\[1\] scan_out\[1\]}
    {bank_*}
    {scan_in\[2\] scan_out\[2\]}
    {core_rst_n test_mode scan_en}
    {scan_in\[3\] scan_out\[3\]}
    {feed_*}
    {scan_in\[4\] scan_out\[4\]}
    {chunk_*}
    {scan_in\[5\] scan_out\[5\]}
    {refq_*}
    {scan_in\[6\] scan_out\[6\]}
    {summary_*}
    {scan_in\[7\] scan_out\[7\]}
}

# Ports of each group, in bit order
set placed {}
set ordered {}
foreach group $groups {
    set names {}
    foreach pattern $group {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {($pattern eq $name || [string match $pattern $name]) && $name ni $placed} {
                lappend names $name
            }
        }
    }
    set names [lsort -dictionary $names]
    lappend placed {*}$names
    lappend ordered $names
}

# Every signal port must fall in a group
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
    if {$name ni $placed} {
        error "io.tcl: port $name is in no pin group"
    }
}

# Span centred on the die, snapped to the track grid, with a 2 um gap in
# the M5 pins under the M6 clock pin, which keeps its via access clear
set clock_x   [expr {$track_offset + round(($die_width / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
set clock_gap 2.016
set pin_count [llength $placed]
set span [expr {($pin_count - 1) * $pin_pitch + ([llength $ordered] - 1) * $group_gap + $clock_gap}]
set x [expr {($die_width - $span) / 2.0}]
set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]

foreach names $ordered {
    foreach name $names {
        if {abs($x - $clock_x) < $clock_gap / 2.0} {
            set x [expr {$x + $clock_gap}]
        }
        place_pin -pin_name $name -layer $signal_layer -location [list $x 0] \
            -pin_size {0.024 0.240} -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + $group_gap}]
    set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

# Clock pin on M6 at the centre of the south edge, for the top's M7 trunk.
# M6 runs east-west, so forcing the pin to the die boundary would move it to
# the corner of the east edge. It is placed by its centre instead, with its
# lower side on the die edge. The router cannot leave a pin by the M6 track
# on the die edge (y 0.016, DRT-0255), so the pin holds the next two (y
# 0.080 and 0.144). Its height is one of M6's table widths: at 0.128 um, an
# even multiple of the 0.032 um minimum, the top's drc met M6.W.3 at every
# lane's pin (run R28).
set clock_height 0.160
place_pin -pin_name core_clk -layer $clock_layer -location [list $clock_x [expr {$clock_height / 2.0}]] \
    -pin_size [list 0.192 $clock_height]
