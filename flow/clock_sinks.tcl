# ----------------------------------------------------------------------------
# clock_sinks.tcl  Clock arrival window of a block's sinks
# ----------------------------------------------------------------------------
# Run in sta, one session a corner, on a block's routed netlist and SPEF.
# Prints one line for each group of sinks: the flip-flops and clock gates'
# registers, the SRAMs, and both together, as
#   sinks CORNER GROUP COUNT MIN MEAN MAX
# in ps from the block's clock port, at the late rising arrival and without
# derates, as flat timing measures the core skew.

proc fail {message} {
    puts "SINKS FAIL  $message"
    exit 1
}

foreach name {SINKS_NETLIST SINKS_SPEF SINKS_CORNER SINKS_CLOCK FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {SINKS_NETLIST SINKS_SPEF} {
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) not found"
    }
}
set corner     $::env(SINKS_CORNER)
set clock_port $::env(SINKS_CLOCK)
set transition [expr {[info exists ::env(SINKS_TRANSITION)] ? $::env(SINKS_TRANSITION) : 0.0}]
if {$corner ni {SS TT FF}} {
    fail "SINKS_CORNER is $corner, not SS, TT or FF"
}

# ============================================================================
# Libraries
# ============================================================================
# Standard cells in three Vt flavours at the corner, and the SRAMs that the
# netlist instantiates (typical views only)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set file [open $::env(SINKS_NETLIST)]
set netlist [read $file]
close $file
set macros [lsort -unique [regexp -all -inline {\mfakeram[0-9A-Za-z_]+} $netlist]]
unset netlist

if {[catch {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
            if {[llength $found] != 1} {
                error "no single $group $vt $corner Liberty file under $nldm"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro $macros {
        read_liberty $nldm/$macro.lib
    }
} message]} {
    fail "Liberty: $message"
}

# ============================================================================
# Netlist and parasitics
# ============================================================================
if {[catch {
    read_verilog $::env(SINKS_NETLIST)
    set top [expr {[info exists ::env(SINKS_TOP)] ? $::env(SINKS_TOP) : [file rootname [file tail $::env(SINKS_NETLIST)]]}]
    link_design $top
    read_spef $::env(SINKS_SPEF)
} message]} {
    fail "netlist: $message"
}
if {[get_ports -quiet $clock_port] eq ""} {
    fail "no port $clock_port on $top"
}

create_clock -name sinks_clock -period 1000 [get_ports $clock_port]
set_input_transition $transition [get_ports $clock_port]
set_propagated_clock [all_clocks]

# ============================================================================
# Windows
# ============================================================================
set macro_insts [dict create]
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    dict set macro_insts [get_full_name $inst] 1
}

set groups [dict create registers {} srams {}]
foreach pin [all_registers -clock_pins] {
    set name  [get_full_name $pin]
    set inst  [string range $name 0 [expr {[string last / $name] - 1}]]
    set group [expr {[dict exists $macro_insts $inst] ? "srams" : "registers"}]
    dict lappend groups $group [get_property $pin arrival_max_rise]
}
dict set groups all [concat [dict get $groups registers] [dict get $groups srams]]

if {![llength [dict get $groups registers]]} {
    fail "no register clock pins below $clock_port"
}
foreach group {registers srams all} {
    set values [dict get $groups $group]
    if {![llength $values]} {
        puts [format "sinks %s %-9s 0" $corner $group]
        continue
    }
    set sum 0.0
    foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "$group pin without a clock arrival"
        }
        set sum [expr {$sum + $value}]
    }
    puts [format "sinks %s %-9s %6d %8.1f %8.1f %8.1f" $corner $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
