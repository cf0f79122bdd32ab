# ----------------------------------------------------------------------------
# check_common.tcl  Procedures shared by the project's timing checks
# ----------------------------------------------------------------------------
# Sourced by scripts/flat_timing.tcl and scripts/clock_slew.tcl after each
# sets check_verdict, the first word or words of its last line (FLAT, CLOCK
# SLEW), and item_width, the width of its item names.

# A check that cannot go on ends with its verdict line
proc fail {message} {
    puts "FAIL  $message"
    puts "$::check_verdict FAIL"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc step {label body} {
    if {[catch {uplevel 1 $body} message]} {
        fail "$label: [lindex [split $message \n] 0]"
    }
}

set failures 0
proc item {ok name text} {
    if {$ok} {
        puts [format "pass  %-*s %s" $::item_width $name $text]
    } else {
        puts [format "FAIL  %-*s %s" $::item_width $name $text]
        incr ::failures
    }
}

# The last line: the verdict, with the exit status to match
proc verdict {} {
    puts [expr {$::failures == 0 ? "$::check_verdict PASS" : "$::check_verdict FAIL"}]
    exit [expr {$::failures == 0 ? 0 : 1}]
}

# The flow's standard-cell views at a corner, in three Vt flavours, and the
# SRAM macros' typical views
proc corner_libraries {flow_home corner} {
    set nldm      $flow_home/platforms/asap7/lib/NLDM
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
            if {[llength $found] != 1} {
                fail "no single $group $vt $corner Liberty file of release $release under $nldm"
            }
            lappend libraries {*}$found
        }
    }
    foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
        lappend libraries $nldm/$macro.lib
    }
    return $libraries
}

# Extraction leaves a net without loads (an adder's unused carry output) out
# of the SPEF, so only unannotated drivers with a load count. A top port
# counts as loaded.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 1
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}

# The loaded drivers that the parasitics read so far leave unannotated, and
# the count of all unannotated drivers, as {count names}
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
        fail "parasitics: no driver count in report_parasitic_annotation"
    }
    set loaded {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name] && [has_load $name]} {
            lappend loaded $name
        }
    }
    return [list $count $loaded]
}
