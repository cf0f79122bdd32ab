# ----------------------------------------------------------------------------
# common.mk  Flow settings shared by the lane and the top
# ----------------------------------------------------------------------------
ifndef PROJECT
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif

export PLATFORM          = asap7
export CONSTRAINTS_DIR   = $(PROJECT)/constraints
export SDC_MODE          = flow

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 16384
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ABC_AREA              = 0

# Clock gates come from the RTL (ICGx1 behind the clock_gate wrapper), so the
# flow infers none. The platform's ICG* entry only bars new ones.
# DONT_USE_CELLS is set on the command line by the Makefile, per stage,
# because the platform file overwrites a value set here.

# ============================================================================
# Floorplan
# ============================================================================
export TIE_SEPARATION        = 4
export POST_FLOORPLAN_TCL    = $(PROJECT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X     = 3.0
export MACRO_ROWS_HALO_Y     = 1.0

# ============================================================================
# Placement
# ============================================================================
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export SKIP_LAST_GASP        = 1
export HOLD_SLACK_MARGIN     = 10
# Gate cloning copied a top clock gate without its CLK connection, and the
# copy's registers then had no clock (CTS stage, top)
export SKIP_GATE_CLONING     = 1
export SETUP_SLACK_MARGIN    = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_connect.tcl

# ============================================================================
# Clock tree, routing and views
# ============================================================================
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Corners from the tree on. The Makefile gives CORNERS to those stages only,
# since views are written one corner a session. A hardened block's fast
# view stands beside its slow one.
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(subst _SS.lib,_FF.lib,$(ADDITIONAL_LIBS))

# Hooks. SDC_FILE is gone by the time POST_CTS_TCL runs.
export PRE_CTS_TCL           = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL          = $(PROJECT)/flow/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT)/flow/route_global.tcl
export PRE_FINAL_REPORT_TCL  = $(PROJECT)/flow/route_final.tcl
export CLOCK_SDC_FILE        = $(SDC_FILE)

# The lane's layout goes into the top's GDS
LANE_LAYOUT                  = $(or $(BUILD_PATH),$(PROJECT)/build)/scanner_lane/6_final.gds
export ADDITIONAL_GDS        = $(if $(filter scanner_lane,$(DESIGN_NAME)),,$(LANE_LAYOUT))
