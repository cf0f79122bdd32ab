# ----------------------------------------------------------------------------
# release_netlist.tcl  Netlist of every placed cell, with supplies
# ----------------------------------------------------------------------------
read_db $::env(RELEASE_ODB)
set block [ord::get_db_block]

# Masters in use
# A master without a signal pin (fill, decap, tap) is physical only. The
# release script counts each master's instances in both netlists against
# these lines.
set used [dict create]
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
dict for {name count} $used {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    puts "master $name $count [expr {$signals ? "logic" : "physical"}]"
}

write_verilog -include_pwr_gnd $::env(RELEASE_NETLIST)
puts "release_netlist.tcl: written"
