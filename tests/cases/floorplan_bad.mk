# ----------------------------------------------------------------------------
# floorplan_bad.mk  Flow setting that breaks the lane's layer limit
# ----------------------------------------------------------------------------
export MAX_ROUTING_LAYER = M7
