# ----------------------------------------------------------------------------
# scanner_lane.sdc  Lane constraints by clock, mode and interface
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Mode: func, shift, or flow (func timing with the test inputs left free, so
# that implementation also repairs the scan shift paths)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# ============================================================================
# Core clock
# ============================================================================
set core_period [dict get {func 1176 flow 1176 shift 10000} $sdc_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_transition 40 [get_clocks core_clk]

# ============================================================================
# Test mode
# ============================================================================
# Functional mode holds both test inputs low. Shift mode holds test_mode
# high and leaves scan_en free, so that the enable is timed against the
# 10 ns shift clock.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]

    # The abstract leaves scan_en free, so that the lane's Liberty view
    # carries the SE pins' setup and hold arcs for the top's shift mode
    if {![info exists ::env(SDC_VIEW)] || $::env(SDC_VIEW) ne "abstract"} {
        set_case_analysis 0 [get_ports scan_en]
    }
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow's mode leaves both test inputs free, so that repair sees the
    # shift paths and buffers the test_mode tree to the clock gates' SE
    # pins, which case analysis would leave unrepaired. test_mode is static
    # in each sign-off mode, so the flow does not time it.
    set_false_path -from [get_ports test_mode]

    # scan_en reaches every scan flop through its own buffer tree. Its setup
    # exists only in shift mode, where the sign-off run times it against the
    # 10 ns shift clock; functional mode holds it at 0. The flow therefore
    # drops its setup, which the 1,176 ps core period would otherwise hold
    # it to, and keeps its hold check, so that repair still sees it.
    set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Design rules, drivers and loads
# ============================================================================
set_max_transition 150 [current_design]
set_max_transition 70  -clock_path [get_clocks core_clk]

set lane_inputs  [all_inputs -no_clocks]
set lane_outputs [all_outputs]

# The abstract is written without drivers, which write_timing_model would
# otherwise count into every arc of the lane's Liberty view
if {![info exists ::env(SDC_VIEW)] || $::env(SDC_VIEW) ne "abstract"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $lane_outputs

# ============================================================================
# Long-life derates
# ============================================================================
source [file join $constraints_dir long_life.tcl]

# ============================================================================
# Core clock ports
# ============================================================================
# Every lane port is registered next to its pin. The lane keeps 30% of the
# period for the pin-to-register and register-to-pin paths, and the top keeps
# 70% for its wire across a lane width and the spine.
set lane_share    0.30
set outside_delay [expr {round((1.0 - $lane_share) * $core_period)}]
set core_outside  [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max $outside_delay $lane_inputs
set_input_delay  {*}$core_outside -min 0              $lane_inputs
set_output_delay {*}$core_outside -max $outside_delay $lane_outputs
set_output_delay {*}$core_outside -min 0              $lane_outputs
