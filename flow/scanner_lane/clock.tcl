# ----------------------------------------------------------------------------
# clock.tcl  Lane clock tree settings and SRAM clock pins
# ----------------------------------------------------------------------------

# Clock wire estimate
# The platform's clock wire (51 ohm/um) is far above the M5 trunk's
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the flops. Their clock pins leave the tree here, and
# cts_post.tcl hangs each on the register tree's nearest leaf of its own
# clock net.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![sta::is_clock [sta::find_pin "[$inst getName]/$pin_name"]]} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "clock.tcl: [llength $::macro_clock_pins] SRAM clock pins taken off the tree"

# ============================================================================
# Tree
# ============================================================================
# The flow builds the tree from CTS_ARGS after this file. The tree's own
# non-default rule is left off, since repair after the tree then stops
# (ODB-0445); cts_post.tcl gives the trunk its rule.
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -buf_list                     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -apply_ndr                    none \
    -repair_clock_nets]
