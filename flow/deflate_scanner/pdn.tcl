# ----------------------------------------------------------------------------
# pdn.tcl  Top grid, M8 and M9 mesh, lanes joined from M7
# ----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================
# Rails under the rows of the spine, channels and west column, M5 and M6
# straps as in the lane, M7 straps that also take the lanes' M6 pins, and
# the M8/M9 mesh that the bumps feed. Signals route up to M7 only.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.80 -offset 1.000
# M8 and M9 carry only power, so their pairs stand every 10 um: under a
# 16 um bump pad every rail then has two straps
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 0.800 -pitch 10.00 -offset 2.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 0.800 -pitch 10.00 -offset 2.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 and V8 arrays break the spacing rules, hence the cut pitches
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Lane grid
# ============================================================================
# The top's M7 straps cross each lane and land on its M6 supply pins. The
# lane's LEF gives each supply strap in pieces of this pitch centred on the
# pairs (abstract.tcl), since the drop analysis draws a block's current at
# the middle of each pin shape, so the pairs stand astride the strap's
# middle and every 10.8 um from it.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set lane       [[ord::get_db] findMaster scanner_lane]
set pin_box    [lindex [[lindex [[$lane findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set lane_pitch 10.80
set lane_pair  [expr {0.544 + 0.224}]
set lane_offset [expr {$pin_middle - $lane_pair / 2.0}]
set lane_offset [format %.3f [expr {$lane_offset - $lane_pitch * floor($lane_offset / $lane_pitch)}]]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells scanner_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.224 -pitch $lane_pitch -offset $lane_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}
