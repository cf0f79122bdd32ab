# ----------------------------------------------------------------------------
# backend.mk  Clock tree, routing, layout and views of each level
# ----------------------------------------------------------------------------
# Included by the Makefile after its level rules (orfs, SETTINGS,
# CONSTRAINTS, PLATFORM_DONT_USE and FORCE come from there).

DONT_USE_cts   = $(PLATFORM_DONT_USE)
DONT_USE_route = $(PLATFORM_DONT_USE)
DONT_USE_final = $(PLATFORM_DONT_USE)

# Repair from the tree on sees the slow and the fast corner. The views take
# one corner a session instead, so CORNERS is given here, not in common.mk.
# BACKEND_ORFS_ARGS passes further ORFS settings to these stages only.
BACKEND_CORNERS    = slow fast
BACKEND_ORFS_ARGS ?=
# Repair after the tree and at global route aims past the limits, since the
# routed lane read 8 ps less setup slack and 17% more slew than the global
# route's estimate (run R25). The top's slew and capacitance margins were
# twice the lane's after R27's routed top kept 8 slew misses up to 163.9
# ps, but at 40% its global-route repair took 37 minutes on 2,775 misses
# and left one pin over 135 ps on the routed wires (top on R33's views),
# which the repair stage on the routed database now mends, so the top
# takes the lane's margins. The lane's fill port registers, on the root clock
# since the gates of commit 359f143, lost 13.5 ps of hold from global to
# detailed route (run R31: +6.9 ps against a 10 ps margin, then -6.6 ps).
# A 25 ps margin put 16,127 endpoints, most of them scan paths between
# neighbouring flip-flops, under repair at the tree step (run R32's second
# tree, against 1,506 at 10 ps in R31), so the lane keeps 10 ps, and
# cts_post.tcl brings the root registers to the registers' mean arrival
# instead.
# The top's hold margin is the hold that the R32 top lost from its last
# repair to sign-off. Global route's repair left every endpoint at +20.0 ps
# or more at FF, and sign-off read +7.1 ps at worst at FF (scan_in[66] to
# the stream FIFO's read_data[70]), so no endpoint lost more than 12.9 ps.
# The repair stage on the routed database (eco.tcl) mends what is left. On
# the placement of 60d2537, 13 ps put 3,464 hold buffers at the tree step
# in 289 s, against 8,861 in 893 s at 20 ps.
BACKEND_MARGINS_$(LANE) = SETUP_SLACK_MARGIN=15 SLEW_MARGIN=20 CAP_MARGIN=10 HOLD_SLACK_MARGIN=10
BACKEND_MARGINS_$(TOP)  = SETUP_SLACK_MARGIN=15 SLEW_MARGIN=20 CAP_MARGIN=10 HOLD_SLACK_MARGIN=13
BACKEND_ARGS            = CORNERS="$(BACKEND_CORNERS)" $(BACKEND_MARGINS_$(1)) $(BACKEND_ORFS_ARGS)

# The top's tree reads the lane's sink window from its final netlist and
# SPEF (flow/deflate_scanner/clock.tcl)
CLOCK_INPUTS_$(LANE) =
CLOCK_INPUTS_$(TOP)  = flow/clock_sinks.tcl $(BUILD)/$(LANE)/views/$(LANE).v $(BUILD)/$(LANE)/views/$(LANE).spef

# The repair stage on the routed database (flow/eco.tcl) at the top: the
# lanes' clock pins brought to the latest one's arrival, and a hold margin
# at each corner on the paths out of a lane, equal to the gap that flat
# timing read below the top with the lane's views (run R36: 39.4 ps at SS
# and 22.4 ps at FF on the lane-to-stitcher paths).
ECO_ARGS_$(LANE) =
ECO_ARGS_$(TOP)  = ECO_BLOCK_MASTER=$(LANE) ECO_BLOCK_CLOCK_PIN=core_clk ECO_BLOCK_HOLD_MARGINS=slow:40,fast:23

# The stage's global-route hook. The lane takes the shared layer settings
# alone, since its own hook would route and split again. At the top,
# flow/deflate_scanner/eco_leaves.tcl runs the top's hook of the global-route
# stage, then splits the clock leaves that span too far or whose clock pins
# read over its slew target on the routed wires, before the stage's other
# edits. The stage hashes the file.
ECO_HOOK_$(LANE) = flow/route_global.tcl
ECO_HOOK_$(TOP)  = flow/$(TOP)/eco_leaves.tcl

# Level hooks of global routing beside flow/route_global.tcl. The lane's
# splits slow clock nets on a first global route and is given to the stage
# here; the top's is set in its settings. The top's repair stage splits
# leaves with the same procedures (flow/clock_split.tcl).
ROUTE_HOOKS_$(LANE) = flow/$(LANE)/route_global.tcl flow/clock_split.tcl
ROUTE_HOOKS_$(TOP)  = flow/$(TOP)/route_global.tcl flow/clock_split.tcl
GRT_HOOK_$(LANE)    = PRE_GLOBAL_ROUTE_TCL=$(PROJECT)/flow/$(LANE)/route_global.tcl
GRT_HOOK_$(TOP)     =

# The detailed-route stage's hook. At the top, flow/deflate_scanner/route_detail.tcl
# repeats the long nets of the register tree on the global route, before
# the router starts; the stage hashes it and the files that it sources.
DRT_HOOK_$(LANE)       =
DRT_HOOK_$(TOP)        = flow/$(TOP)/route_detail.tcl
DRT_HOOK_FILES_$(LANE) =
DRT_HOOK_FILES_$(TOP)  = $(DRT_HOOK_$(TOP)) flow/route_global.tcl $(ROUTE_HOOKS_$(TOP))

# Views: name, flow corner
VIEW_CORNERS := SS:WC TT:TC FF:BC

# The top's layout takes in the lane's, with the lane's via cells renamed
# so that the merge cannot join them with the top's (flow/gds_unique.py)
FINAL_LAYOUTS_$(LANE) =
FINAL_LAYOUTS_$(TOP)  = $(BUILD)/$(TOP)/lane_layout.gds

$(BUILD)/$(TOP)/lane_layout.gds: $(BUILD)/$(LANE)/6_final.gds flow/gds_unique.py
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} flow/gds_unique.py $< $@

# ============================================================================
# Stages
# ============================================================================
# As in the Makefile's level rules: each stage hashes its inputs, then runs
# its ORFS steps into BUILD/LEVEL/. Global routing is a stage of its own, so
# that detailed routing starts only on a routing without overflow, and so is
# the repair on the routed database (flow/eco.tcl), which reads the detailed
# route's 5_3_fillcell.odb and writes the 5_route.odb that the final stage
# takes.
define backend_rules
.PHONY: $(1)-cts $(1)-global-route $(1)-detail-route $(1)-route $(1)-final $(1)-views
$(1)-cts:          $(BUILD)/$(1)/4_cts.odb
$(1)-global-route: $(BUILD)/$(1)/5_1_grt.odb
$(1)-detail-route: $(BUILD)/$(1)/5_3_fillcell.odb
$(1)-route:        $(BUILD)/$(1)/5_route.odb
$(1)-final:        $(BUILD)/$(1)/6_final.gds
$(1)-views:        $(BUILD)/$(1)/views/$(1).spef

$(BUILD)/$(1)/inputs/cts: $(BUILD)/$(1)/3_place.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_cts) $$(BACKEND_CORNERS) $$(BACKEND_MARGINS_$(1)) $$(BACKEND_ORFS_ARGS) $$(ORFS_ARGS)" $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.sdc \
	    $$(call SETTINGS,$(1)) $$(call CONSTRAINTS,$(1)) flow/$(1)/clock.tcl flow/cts_post.tcl $$(CLOCK_INPUTS_$(1))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/inputs/cts
	$$(call orfs,$(1),cts) $$(call BACKEND_ARGS,$(1)) do-4_1_cts do-4_cts

$(BUILD)/$(1)/inputs/global-route: $(BUILD)/$(1)/4_cts.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_route) $$(BACKEND_CORNERS) $$(BACKEND_MARGINS_$(1)) $$(BACKEND_ORFS_ARGS) $$(ORFS_ARGS)" $(BUILD)/$(1)/4_cts.odb $(BUILD)/$(1)/4_cts.sdc \
	    $$(call SETTINGS,$(1)) flow/route_global.tcl $$(ROUTE_HOOKS_$(1))

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/inputs/global-route
	$$(call orfs,$(1),route) $$(call BACKEND_ARGS,$(1)) $$(GRT_HOOK_$(1)) do-5_1_grt

$(BUILD)/$(1)/inputs/route: $(BUILD)/$(1)/5_1_grt.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_route) $$(BACKEND_CORNERS) $$(BACKEND_MARGINS_$(1)) $$(BACKEND_ORFS_ARGS) $$(ORFS_ARGS)" $(BUILD)/$(1)/5_1_grt.odb $(BUILD)/$(1)/5_1_grt.sdc \
	    $$(call SETTINGS,$(1)) $$(DRT_HOOK_FILES_$(1))

$(BUILD)/$(1)/5_3_fillcell.odb: $(BUILD)/$(1)/inputs/route
	$$(call orfs,$(1),route) $$(call BACKEND_ARGS,$(1)) $$(if $$(DRT_HOOK_$(1)),PRE_DETAIL_ROUTE_TCL=$(PROJECT)/$$(DRT_HOOK_$(1))) \
	    do-5_2_route do-5_3_fillcell do-5_route.sdc

$(BUILD)/$(1)/inputs/eco: $(BUILD)/$(1)/5_3_fillcell.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_route) $$(BACKEND_CORNERS) $$(BACKEND_MARGINS_$(1)) $$(BACKEND_ORFS_ARGS) $$(ORFS_ARGS) $$(ECO_ARGS_$(1))" $(BUILD)/$(1)/5_3_fillcell.odb $(BUILD)/$(1)/5_route.sdc \
	    $$(call SETTINGS,$(1)) $$(call CONSTRAINTS,$(1)) flow/eco.tcl flow/wire_census.tcl flow/slvt_swaps.tcl flow/route_global.tcl $$(ROUTE_HOOKS_$(1)) $$(ECO_HOOK_$(1))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/inputs/eco
	rm -f $$@
	$$(call orfs,$(1),route) $$(call BACKEND_ARGS,$(1)) $$(ECO_ARGS_$(1)) $$(if $$(ECO_HOOK_$(1)),PRE_GLOBAL_ROUTE_TCL=$(PROJECT)/$$(ECO_HOOK_$(1))) \
	    run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $$@

$(BUILD)/$(1)/inputs/final: $(BUILD)/$(1)/5_route.odb $(FINAL_LAYOUTS_$(1)) FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_final) $$(BACKEND_CORNERS) $$(BACKEND_MARGINS_$(1)) $$(BACKEND_ORFS_ARGS) $$(ORFS_ARGS) $$(ECO_ARGS_$(1))" $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.sdc \
	    $(BUILD)/$(1)/5_4_eco.spef $$(call SETTINGS,$(1)) flow/route_final.tcl flow/eco_flavors.tcl flow/slvt_swaps.tcl flow/wire_census.tcl $(FINAL_LAYOUTS_$(1))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/inputs/final
	$$(call orfs,$(1),final) $$(call BACKEND_ARGS,$(1)) $$(ECO_ARGS_$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.gds

# One session a corner, from an SDC without drivers (SDC_VIEW=abstract)
$(BUILD)/$(1)/inputs/views: $(BUILD)/$(1)/6_final.gds FORCE
	flow/stamp.sh $$@ "$$(VIEW_CORNERS)" $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final.v \
	    flow/abstract.tcl $$(call CONSTRAINTS,$(1))

$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/inputs/views
	for pair in $$(VIEW_CORNERS); do \
	    $$(call orfs,$(1),final) run CORNER=$$$${pair#*:} RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl \
	        RUN_LOG_NAME_STEM=views_$$$${pair%:*} SDC_MODE=func SDC_VIEW=abstract \
	        ABSTRACT_ODB=$(BUILD_PATH)/$(1)/6_final.odb ABSTRACT_DIR=$(BUILD_PATH)/$(1)/views ABSTRACT_CORNER=$$$${pair%:*} || exit 1; \
	done
	cp $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/views/$(1).v
	cp $(BUILD)/$(1)/6_final.spef $$@
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
