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
export SETUP_SLACK_MARGIN    = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/place_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_connect.tcl

# ============================================================================
# Clock tree, routing and views
# ============================================================================
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
