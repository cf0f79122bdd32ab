# ----------------------------------------------------------------------------
# clock.tcl  Top clock tree settings
# ----------------------------------------------------------------------------

# Clock wire estimate
# The platform's clock wire (51 ohm/um) is far above the M6 trunk's
set_wire_rc -clock -layer M6

# ============================================================================
# Tree
# ============================================================================
# The lanes' clock pins are sinks with the insertion delay of their Liberty
# views, so the tree builder balances the top's flops against the lanes'
# own trees. The flow builds the tree from CTS_ARGS after this file; the
# tree's own non-default rule is left off (see cts_post.tcl).
set ::env(CTS_ARGS) [list \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -buf_list                     {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -apply_ndr                    none \
    -repair_clock_nets]
