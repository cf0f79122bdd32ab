# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing and core skew across the hierarchy
# ----------------------------------------------------------------------------
# Run in sta from the repository root, one session per corner and mode. The
# block netlist defines the block, so every copy is timed through its own
# cells and parasitics, not through the block's timing view.

set check_verdict FLAT
set item_width    24
source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# ============================================================================
# Settings
# ============================================================================
set top           [setting FLAT_TOP]
set block         [setting FLAT_BLOCK]
set copies        [setting FLAT_COPIES]
set sdc_file      [setting FLAT_SDC]
set corner        [setting FLAT_CORNER]
set mode          [setting FLAT_MODE]
set clock_name    [setting FLAT_CLOCK]
set skew_limit    [setting FLAT_SKEW_LIMIT_PS]
set flow_home     [setting FLOW_HOME]

if {$corner ni {SS FF}} {
    fail "FLAT_CORNER is $corner, not SS or FF"
}
if {![string is integer -strict $copies] || $copies < 1} {
    fail "FLAT_COPIES is $copies, not a count"
}
if {![string is double -strict $skew_limit]} {
    fail "FLAT_SKEW_LIMIT_PS is $skew_limit, not a number"
}
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF} {
    if {![file readable [setting $name]]} {
        fail "$name [setting $name] not found"
    }
}
set tag $corner/$mode

# ============================================================================
# Libraries
# ============================================================================
# The flow's standard-cell views at the corner, in three Vt flavours, and
# the SRAM macros' typical views
set libraries [corner_libraries $flow_home $corner]
step "Liberty" {
    foreach library $libraries {
        read_liberty $library
    }
}

# ============================================================================
# Netlists
# ============================================================================
step "netlists" {
    read_verilog $env(FLAT_BLOCK_NETLIST)
    read_verilog $env(FLAT_TOP_NETLIST)
    link_design $top
    set copy_names [lsort [lmap copy [get_cells -quiet -hierarchical -filter "ref_name == $block"] {get_full_name $copy}]]
}
if {[llength $copy_names] != $copies} {
    fail "[llength $copy_names] $block copies linked in $top, $copies expected"
}

# ============================================================================
# Parasitics
# ============================================================================
step "parasitics" {
    read_spef $env(FLAT_TOP_SPEF)
    foreach copy $copy_names {
        read_spef -path $copy $env(FLAT_BLOCK_SPEF)
    }
    lassign [unannotated_drivers] unannotated loaded
    if {[llength $loaded] == 0} {
        item 1 $tag/parasitics "every loaded driver annotated, $unannotated outputs without loads"
    } else {
        item 0 $tag/parasitics "[llength $loaded] loaded drivers without parasitics: [join [lrange $loaded 0 2] {, }]"
    }
}

# ============================================================================
# Constraints
# ============================================================================
# With clock_tree_built set, the SDC's port budgets count from the mean
# clock arrival at the registers, as they do on a routed level
set env(SIGNOFF_MODE) $mode
set clock_tree_built  1
step "constraints" {
    source $sdc_file
    set_propagated_clock [all_clocks]
    set clock [get_clocks -quiet $clock_name]
}
if {[llength $clock] != 1} {
    fail "$sdc_file defines no clock $clock_name"
}

# ============================================================================
# Registers on the clock
# ============================================================================
step "registers" {
    set clock_pins [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]
    set top_count  [llength $clock_pins]
    set counts     {}
    foreach copy $copy_names {
        set pattern [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $copy]/*
        set count   [llength [lsearch -all -glob $clock_pins $pattern]]
        lappend counts $count
        incr top_count -$count
    }
    set fewest [tcl::mathfunc::min {*}$counts]
    set most   [tcl::mathfunc::max {*}$counts]
    item [expr {$top_count > 0 && $fewest > 0}] $tag/registers \
        "$clock_name registers: $top_count in $top, $fewest to $most in each $block copy"
}

# ============================================================================
# Slack
# ============================================================================
# OpenSTA gives a huge slack when nothing is constrained, which must not pass
step "slack" {
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set unconstrained 1e20
    item [expr {$setup_wns >= 0 && abs($setup_wns) < $unconstrained}] $tag/setup \
        [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
    item [expr {$hold_wns >= 0 && abs($hold_wns) < $unconstrained}] $tag/hold \
        [format "WNS %.1f ps" $hold_wns]
}

step "paths" {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}

# ============================================================================
# Clock skew
# ============================================================================
# The derates come off first, because they also pull the early and late
# latency apart along the shared trunk, which is no imbalance of the tree.
# report_clock_latency then names the earliest and the latest register clock
# pin over the whole hierarchy. Every register samples on the rising edge,
# so only the rising section is read.
step "clock latency" {
    unset_timing_derate
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 1
    set latency_text [sta::redirect_string_end]

    set section ""
    set network {}
    foreach line [split $latency_text \n] {
        if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
            set section $from/$to
        } elseif {$section ne "rise/rise"} {
            continue
        } elseif {[regexp {^\s*(-?[0-9]+\.?[0-9]*)\s+network latency (\S+)\s*$} $line -> value pin]} {
            lappend network [list $value $pin]
        } elseif {[regexp {^\s*(-?[0-9]+\.?[0-9]*)\s+skew\s*$} $line -> value]} {
            set skew $value
        }
    }
    if {![info exists skew] || [llength $network] != 2} {
        puts $latency_text
        fail "$tag/${clock_name}_skew: no rising latency and skew in report_clock_latency"
    }
    lassign $network earliest latest
    item [expr {$skew <= $skew_limit}] $tag/${clock_name}_skew \
        [format "%.1f ps (limit %s), earliest %s ps at %s, latest %s ps at %s" \
            $skew $skew_limit {*}$earliest {*}$latest]
}

verdict
