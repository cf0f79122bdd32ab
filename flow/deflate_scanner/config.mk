# ----------------------------------------------------------------------------
# config.mk  Scanner top flow settings
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME       = deflate_scanner
export DESIGN_NICKNAME   = deflate_scanner
LEVEL_DIR                = $(PROJECT)/flow/deflate_scanner
LANE_VIEWS               = $(or $(BUILD_PATH),$(PROJECT)/build)/scanner_lane/views

# ============================================================================
# Sources
# ============================================================================
# The lane enters as a hardened block, by its abstract only
TOP_SOURCES             ?= $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                           $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export VERILOG_FILES     = $(TOP_SOURCES)
export SDC_FILE          = $(PROJECT)/constraints/deflate_scanner.sdc
export ADDITIONAL_LEFS   = $(LANE_VIEWS)/scanner_lane.lef
export ADDITIONAL_LIBS   = $(LANE_VIEWS)/scanner_lane_SS.lib

# The lane's layout as the Makefile copies it, with its via cells renamed
export ADDITIONAL_GDS    = $(or $(BUILD_PATH),$(PROJECT)/build)/deflate_scanner/lane_layout.gds

# ============================================================================
# Synthesis
# ============================================================================
# Fabric clock, the shorter one, after the late derate and the uncertainty
export ABC_CLOCK_PERIOD_IN_PS = 860

# ============================================================================
# Floorplan
# ============================================================================
# Sizes on the 0.192 um grid (build/flow/sizes.txt): spine 54.144 (282
# steps) for the cut at its centre, channels 11.904 (62 steps), and the
# west column set by the 2:1 outline. Lanes are flush with the north and
# south die edges, so the die is 2 x lane + spine high.
LANE_SIDE               ?= 182.016
TOP_SPINE                = 54.144
TOP_CHANNEL              = 11.904
TOP_HEIGHT               = $(shell awk 'BEGIN { printf "%.3f", 2 * $(LANE_SIDE) + $(TOP_SPINE) }')
TOP_WIDTH                = $(shell awk 'BEGIN { printf "%.3f", 2 * (2 * $(LANE_SIDE) + $(TOP_SPINE)) }')
export LANE_SIDE TOP_SPINE TOP_CHANNEL
export DIE_AREA          = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
# Rows start 0.54 um inside the die, so the outer rails keep their vias
TOP_CORE_RIGHT           = $(shell awk 'BEGIN { printf "%.3f", $(TOP_WIDTH) - 0.540 }')
TOP_CORE_TOP             = $(shell awk 'BEGIN { printf "%.3f", $(TOP_HEIGHT) - 0.540 }')
export CORE_AREA         = 0.540 0.540 $(TOP_CORE_RIGHT) $(TOP_CORE_TOP)
export FOOTPRINT_TCL     = $(LEVEL_DIR)/io.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL           = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY     = 0.50

# ============================================================================
# Routing layers
# ============================================================================
export MAX_ROUTING_LAYER = M7

# The lane's hook, then the trunk rule off short hops
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_global.tcl
