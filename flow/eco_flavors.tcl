# ----------------------------------------------------------------------------
# eco_flavors.tcl  SLVT swaps on the routed wires before the final views
# ----------------------------------------------------------------------------
# Detailed routing after the repair stage moves setup by several ps (run
# R33: +0.6 ps before the repair's new route, -9.0 ps after it). Cells on
# paths under the setup target, the capturing register too, then take the
# SLVT flavor of their master, which keeps the footprint, pins and wires,
# so the extraction stays valid.
set flavor_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set flavor_spef   $::env(RESULTS_DIR)/5_4_eco.spef

# Timing on the routed wires, budgets from the routed mean. The SPEF is the
# repair stage's: an extraction here would drop the detailed router's
# patches from the wires before the final database is written.
if {![file exists $flavor_spef]} {
    error "eco_flavors.tcl: $flavor_spef not found"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flavor_spef
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $flavor_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swaps
source [file join [file dirname [file normalize [info script]]] slvt_swaps.tcl]
set flavor_swaps [slvt_swaps $flavor_target 1]
puts "eco_flavors.tcl: $flavor_swaps cells on paths under $flavor_target ps of setup take the SLVT flavor"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
