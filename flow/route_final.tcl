# ----------------------------------------------------------------------------
# route_final.tcl  Layer resistance, net names and flavors before the views
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis at the top (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Wires as routed, against the database that the flow writes after this
source [file join [file dirname [file normalize [info script]]] wire_census.tcl]
set ::final_routed [wire_census]

# Setup on the routed wires, before the renames below, since the repair
# stage's SPEF names the nets as they stand
source [file join [file dirname [file normalize [info script]]] eco_flavors.tcl]

# Net names
# The top's clock script names each buffer and the net it drives alike. A
# netlist or SPEF reader then takes the net for the instance (sign-off found
# 126 nets without parasitics, and Yosys declined the netlist), so each such
# net takes the suffix _net before the final database and its views.
set block    [ord::get_db_block]
set renamed  0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
        utl::error FLW 960 "route_final.tcl: net ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
}
utl::info FLW 961 "route_final.tcl: $renamed nets renamed apart from their instances"

wire_census_guard $::final_routed "6_final.odb"
