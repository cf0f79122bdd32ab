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
# Root buffer at the clock pin
# ============================================================================
# The pin's outside driver sees one buffer input next to the pin, so that
# the port net stays short (the placed lane had 90 um of wire on it and a
# 170 ps transition against the clock limit of 70). The unit group gates
# already stand beside it (gates.tcl), and the tree builder balances their
# branches against the root's.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clock_pin  [$block findBTerm core_clk]
set clock_net  [$clock_pin getNet]
set pin_box    [$clock_pin getBBox]
set core_box   [$block getCoreArea]
set root_x     [$pin_box xCenter]
set root_y     [expr {max([$pin_box yMax], [$core_box yMin]) + round(1.0 * $dbu)}]

set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root_buffer [odb::dbInst_create $block $root_master clock_root_buffer]
set root_net    [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm connect $root_net
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation [expr {$root_x - [$root_master getWidth] / 2}] $root_y
$root_buffer setPlacementStatus PLACED

# Each gate drives one buffer beside it, since the tree builder puts a gated
# branch's first buffer at the middle of its sinks, 60 to 90 um away, and
# an ICGx1 on that wire gave 226 and 290 ps of clock transition. The feed
# buffer's entry gates, below the front gate, had up to 214 ps without it
# (run R32's fourth tree).
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net  [[$gate findITerm GCLK] getNet]
    set name       "clock_gate_buffer_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
    set buffer     [odb::dbInst_create $block $root_master $name]
    set buffer_net [odb::dbNet_create $block "${name}_out"]
    $buffer_net setSigType CLOCK
    foreach load [$gated_net getITerms] {
        if {[$load getInst] ne $gate} {
            $load connect $buffer_net
        }
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    puts "clock.tcl: [$gate getName] drives $name"
}

# cts_post.tcl trims the tree builder's delay buffers above the root's own
# registers (the port registers)
set ::root_register_net [$root_net getName]

puts [format "clock.tcl: clock_root_buffer at %.2f %.2f um drives %d pins" \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [expr {[llength [$root_net getITerms]] - 1}]]

# ============================================================================
# Tree
# ============================================================================
# The flow builds the tree from CTS_ARGS after this file. The tree's own
# non-default rule is left off, since repair after the tree then stops
# (ODB-0445); cts_post.tcl gives the trunk its rule. Leaves hold at most 16
# registers: a BUFx12 leaf of 21 sinks read
# 62.8 ps of clock slew at TT after routing (run R27).
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size         16 \
    -sink_clustering_max_diameter 30 \
    -buf_list                     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -apply_ndr                    none \
    -repair_clock_nets]
