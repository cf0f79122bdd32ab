# ----------------------------------------------------------------------------
# config.mk  Lane partition flow settings
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME       = scanner_lane
export DESIGN_NICKNAME   = scanner_lane
LEVEL_DIR                = $(PROJECT)/flow/scanner_lane

# ============================================================================
# Sources
# ============================================================================
LANE_SOURCES            ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                           $(sort $(wildcard $(PROJECT)/rtl/lane/*.sv))
export VERILOG_FILES     = $(LANE_SOURCES)
export SDC_FILE          = $(PROJECT)/constraints/scanner_lane.sdc

LANE_MACROS              = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS   = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS   = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ============================================================================
# Synthesis
# ============================================================================
# ABC maps for the period left after the late derate and the uncertainty
# (1,176 ps / 1.124 - 35 ps)
export ABC_CLOCK_PERIOD_IN_PS = 1010

# ============================================================================
# Floorplan
# ============================================================================
# Square side on the 0.192 um grid, so that M5, M6 and M7 tracks line up at
# the top in both the R0 and the MX row. The plan's 134.016 (698 steps)
# holds 4,300 um2 of cells; after the area pass synthesis gives 11,100 um2
# and 14,800 flops, and 182.016 (948 steps) brings that to 52% with scan
# (make sizes, from flow/sizes.py). Rows start 0.54 um inside.
LANE_SIDE               ?= 182.016
LANE_CORE_TOP            = $(shell awk 'BEGIN { printf "%.3f", $(LANE_SIDE) - 0.528 }')
export LANE_SIDE
export DIE_AREA          = 0 0 $(LANE_SIDE) $(LANE_SIDE)
export CORE_AREA         = 0.540 0.540 $(LANE_CORE_TOP) $(LANE_CORE_TOP)
export FOOTPRINT_TCL     = $(LEVEL_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL           = $(LEVEL_DIR)/pdn.tcl
# Rows end 1.2 um from an SRAM above or below them (1.0 in common.mk). The
# row whose top rail lay 1.068 um under the distance table kept that rail
# inside the north SRAM grid's 1 um halo, where the lane's M5 straps stop,
# so the rail had no via over the table's 17 um width and its cells hung on
# the rail's east end (run R28: VSS drop 1.65%).
export MACRO_ROWS_HALO_Y = 1.2

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY     = 0.62

# ============================================================================
# Routing layers and pins
# ============================================================================
export MAX_ROUTING_LAYER     = M6
export LANE_SIGNAL_PIN_LAYER = M5
export LANE_CLOCK_PIN_LAYER  = M6
export LANE_POWER_PIN_LAYER  = M6
