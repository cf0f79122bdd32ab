# ----------------------------------------------------------------------------
# place_connect.tcl  Supply pins of cells added during placement
# ----------------------------------------------------------------------------
# Timing repair adds buffers after the grid was built. Their supply pins
# stay on no net until global_connect runs again.
global_connect
