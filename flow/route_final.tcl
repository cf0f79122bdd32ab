# ----------------------------------------------------------------------------
# route_final.tcl  Layer resistance for the final drop analysis
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis at the top (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
