# ----------------------------------------------------------------------------
# route_global.tcl  Top clock layers and short trunk hops
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. route_global.tcl]

# Short trunk nets keep the default rule
# Hops of under 5 um between abutting clock cells (158 of the 296 trunk
# nets in run R29) gain nothing from double spacing, and with it the global
# router spent 38 minutes in overflow rounds around the spine's clock cells,
# and every incremental route of the repair after it as long again. Without
# their rule the first route took about a minute.
set trunk_rule_length 5.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set short 0
set kept  0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                       [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$length < $trunk_rule_length} {
        $net setNonDefaultRule NULL
        incr short
    } else {
        incr kept
    }
}
puts "route_global.tcl: trunk rule kept on $kept nets, default rule on $short nets under $trunk_rule_length um"
