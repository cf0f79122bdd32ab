# ----------------------------------------------------------------------------
# deflate_scanner.sdc  Scanner top constraints by clock, mode and interface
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
# Clocks
# ============================================================================
set core_period   [dict get {func 1176 flow 1176 shift 10000} $sdc_mode]
set fabric_period [dict get {func 1000 flow 1000 shift 10000} $sdc_mode]

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]
set_clock_transition 40 [get_clocks {core_clk fabric_clk}]

# The lane's Liberty setup arcs take its clock with the late derate, while
# flat timing captures at its registers with the early one: 14.2% of the
# lane's insertion delay, about 45 ps (run R28's flat setup miss on the feed
# paths). The flow's mode adds that at the lanes' clock pins, so that repair
# leaves the margin on every lane-bound path. Sign-off modes time the lanes
# as modelled.
if {$sdc_mode eq "flow"} {
    set lane_clock_pins [get_pins -quiet {lanes*/core_clk}]
    if {[llength $lane_clock_pins] != 8} {
        error "deflate_scanner.sdc: [llength $lane_clock_pins] lane clock pins, 8 expected"
    }
    set_clock_uncertainty -setup 80 $lane_clock_pins
}

# ============================================================================
# Test mode
# ============================================================================
# Functional mode holds both test inputs low. Shift mode holds test_mode
# high and leaves scan_en free, so that the enable is timed against the
# 10 ns shift clock.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow's mode leaves both test inputs free, so that repair sees the
    # shift paths and buffers the test_mode trees to the reset bypass and
    # the clock gates' SE pins, which case analysis would leave unrepaired.
    # test_mode is static in each sign-off mode, so the flow does not time
    # it. The reset ports' bound below still holds the bypass path.
    set_false_path -from [get_ports test_mode]

    # scan_en reaches every scan flop of both domains through its own buffer
    # tree. Its setup exists only in shift mode, where the sign-off run times
    # it against the 10 ns shift clock; functional mode holds it at 0. The
    # flow therefore drops its setup, which the 1,176 ps core period and the
    # crossing bounds below would otherwise hold it to, and keeps its hold
    # check, so that repair still sees the shift paths' hold.
    set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Design rules, drivers and loads
# ============================================================================
set_max_transition 150 [current_design]
set_max_transition 70  -clock_path [get_clocks {core_clk fabric_clk}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Long-life derates
# ============================================================================
source [file join $constraints_dir long_life.tcl]

# ============================================================================
# Fabric clock: stream in, results out
# ============================================================================
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs  [get_ports {stream_valid stream_data* result_ready}]
set fabric_outputs [get_ports {stream_ready result_valid result_data*}]

set_input_delay  {*}$fabric_outside -max 420 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0   $fabric_inputs
set_output_delay {*}$fabric_outside -max 450 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0   $fabric_outputs

# ============================================================================
# Scan ports
# ============================================================================
# Chains 0 to 67 shift on the core clock (lanes and top core), 68 to 71 on
# the fabric clock. The tester gives 40% of the period outside: 4.0 ns of the
# 10 ns shift period. Functional mode keeps the same share only to anchor the
# hold checks (see the end of this section).
set core_outside  [at_mean_arrival core_clk]
set scan_share    0.40
set core_scan     [expr {round($scan_share * $core_period)}]
set fabric_scan   [expr {round($scan_share * $fabric_period)}]

set core_chains {}
for {set chain 0} {$chain < 68} {incr chain} {
    lappend core_chains $chain
}
set fabric_chains {68 69 70 71}

set core_scan_in    [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out   [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set fabric_scan_in  [get_ports [lmap chain $fabric_chains {string cat "scan_in\[" $chain "\]"}]]
set fabric_scan_out [get_ports [lmap chain $fabric_chains {string cat "scan_out\[" $chain "\]"}]]

set_input_delay  {*}$core_outside   -max $core_scan   $core_scan_in
set_input_delay  {*}$core_outside   -min 0            $core_scan_in
set_output_delay {*}$core_outside   -max $core_scan   $core_scan_out
set_output_delay {*}$core_outside   -min 0            $core_scan_out
set_input_delay  {*}$fabric_outside -max $fabric_scan $fabric_scan_in
set_input_delay  {*}$fabric_outside -min 0            $fabric_scan_in
set_output_delay {*}$fabric_outside -max $fabric_scan $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0            $fabric_scan_out

# scan_en and test_mode reach both domains, with the core scan budget on
# the core clock. scan_en also takes the fabric scan budget on the fabric
# clock, so that its setup and hold at the fabric-clock scan flops (chains
# 68 to 71) are timed against that clock. Its core-clock arrival at those
# flops, and its fabric-clock arrival at core flops, are crossings, bounded
# below.
set_input_delay  {*}$core_outside   -max $core_scan   [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside   -min 0            [get_ports {scan_en test_mode}]
set_input_delay  {*}$fabric_outside -max $fabric_scan -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_outside -min 0            -add_delay [get_ports scan_en]

# Outside shift mode the scan data ports carry no setup requirement:
# - No register of the RTL reads a scan_in bit (bits 0 to 63 go to the
#   lanes' scan_in pins, which the lane's RTL leaves unread). The stitch
#   after global placement joins scan_in[k] to the scan input (SI) of chain
#   k's first flop (chains 64 to 71) or to a lane's scan_in pin, behind
#   which the lane's own stitch does the same (chains 0 to 63). Repair adds
#   only buffers on those nets. Functional mode holds scan_en at 0 by case
#   analysis, and an SDFH flop with SE at 0 loads D, so no value launched at
#   scan_in enters a register's state.
# - scan_out[k] is the last flop of chain k, which the interface defines
#   only in shift mode.
# - The flow's mode leaves scan_en free, but shifting runs only on the
#   10 ns shift clock, where the sign-off run's shift mode times these paths.
# Hold stays checked in every mode.
if {$sdc_mode ne "shift"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to   [get_ports scan_out*]
}

# ============================================================================
# Resets
# ============================================================================
# core_rst_n and fabric_rst_n are asynchronous. Each enters a three-stage
# synchronizer in its own domain, core_rst_n a second one on fabric_clk
# that closes the ports, and under test_mode each bypasses them to
# every reset register. The bound of one fabric period keeps the bypass
# within a cycle of either clock. No hold check applies to an asynchronous
# input.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $fabric_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Fabric and core crossings
# ============================================================================
# Stream and result FIFOs cross by Gray pointers on three-stage
# synchronizers, and their data registers are read only after the pointer
# has crossed. Each crossing is bounded by the shorter period, so the bits of
# one pointer arrive within a cycle of the receiving clock. No hold check
# applies between asynchronous clocks.
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
