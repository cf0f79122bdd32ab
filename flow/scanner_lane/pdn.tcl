# ----------------------------------------------------------------------------
# pdn.tcl  Lane power grid, M5 and M6 straps, M6 pins
# ----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================
# Rails on M1 and M2 under every row, M5 vertical and M6 horizontal straps on
# a 5.4 um pitch (20 rows). M6 straps are the lane's supply pins, so the top
# joins them from M7.
set strap_width   0.120
set strap_spacing 0.072
set strap_pitch   5.400
set strap_offset  0.300

define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Row ends beside the SRAMs
# Where the SRAM keep-outs cut the rows, the nearest M5 pair can fall in the
# empty gap, and the end cells then hang on 5 um of M1 and M2 rail (beside
# the east literal table and the east column: 3.6 mV estimated in a trial on
# the routed lane). An extra pair is placed just inside every such row end
# that lies more than half a pitch from a strap.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set pair_width [expr {$strap_width + $strap_spacing}]
set edge_clear [expr {$strap_width / 2.0}]

set row_starts {}
set row_ends   {}
foreach row [$block getRows] {
    lappend row_starts [expr {[[$row getBBox] xMin] / double($dbu)}]
    lappend row_ends   [expr {[[$row getBBox] xMax] / double($dbu)}]
}

foreach row_start [lsort -real -unique $row_starts] {
    if {$row_start <= $core_left + 0.001} continue
    set first_ground [expr {$core_left + $strap_offset + $strap_pitch * \
        ceil(($row_start + $edge_clear - $core_left - $strap_offset) / $strap_pitch - 1e-6)}]
    if {$first_ground + $pair_width - $row_start > $strap_pitch / 2.0} {
        set pair_offset [format %.3f [expr {$row_start + $edge_clear + 0.036 - $core_left}]]
        add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
            -pitch $strap_pitch -offset $pair_offset -number_of_straps 1
    }
}
foreach row_end [lsort -real -unique $row_ends] {
    if {$row_end >= $core_right - 0.001} continue
    set last_ground [expr {$core_left + $strap_offset + $strap_pitch * \
        floor(($row_end - $edge_clear - $pair_width - $core_left - $strap_offset) / $strap_pitch + 1e-6)}]
    if {$row_end - $last_ground > $strap_pitch / 2.0} {
        set pair_offset [format %.3f [expr {$row_end - $edge_clear - 0.084 - $pair_width - $core_left}]]
        add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
            -pitch $strap_pitch -offset $pair_offset -number_of_straps 1
    }
}

# ============================================================================
# SRAM grids
# ============================================================================
# The SRAMs' supply pins are M4 rails across the whole macro. The lane's M5
# straps pass over the west and east macros (they block M1 to M4 only) and
# take the rails. The flow runs pdngen after this file.
set north_masters {fakeram7_256x32 fakeram7_64x28}
set sram_masters  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $north_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# North-edge SRAMs
# The 64x28 draws 4.5 mA through eight M4 rails 14.4 um long, and only two
# lane pairs crossed it, under a single M6 pin strap (9.1 mV estimated in the
# trial, 55% of it in the M4 rails and 35% in the M4-M5 vias). Its own straps of
# 0.312 um on a 1.35 um pitch, a pair astride its centre, brought that to
# 2.1 mV on both rails (estimate). The literal tables take the same grid,
# because the lane's ground strap at their west edge gets no via (PDN-0110).
# Vias stay at the lane's cut pitch. At three cuts or more across a strap,
# pdngen draws the via's M4 pad as the whole 0.312 x 0.096 um crossing, whose
# height is an even multiple of the M4 width (M4.W.3), so two cuts it is.
define_pdn_grid -name north -voltage_domains CORE -macro -cells $north_masters \
    -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid north -layer M5 -width 0.312 -spacing 0.072 -pitch 1.350 -offset 0.373
add_pdn_connect -grid north -layers {M4 M5} -max_columns 2
add_pdn_connect -grid north -layers {M5 M6}
