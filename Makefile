# ----------------------------------------------------------------------------
# Makefile  Build, flow and check targets of the Deflate scanner
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
PROJECT   := $(CURDIR)
BUILD     ?= build
export BUILD_PATH := $(abspath $(BUILD))
LANE      := scanner_lane
TOP       := deflate_scanner
LEVELS    := $(LANE) $(TOP)
SHELL     := /bin/bash
.SHELLFLAGS := -o pipefail -c

# A stage whose recipe fails loses its target, so that it runs again
.DELETE_ON_ERROR:

.PHONY: all ci-place check-floorplan check-floorplan-bad sizes clean-flow FORCE
all: $(LANE)-place

# ============================================================================
# Cell lists
# ============================================================================
# The platform file overwrites DONT_USE_CELLS, so it is passed on the command
# line. DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT and to plain
# flip-flops only. The scan swap after the floorplan brings in the SDFH
# cells, and timing repair may add SLVT from the floorplan stage on.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_synth     := $(PLATFORM_DONT_USE) SDF* *_ASAP7_75t_SL
DONT_USE_floorplan := $(PLATFORM_DONT_USE)
DONT_USE_place     := $(PLATFORM_DONT_USE)

# ============================================================================
# Stages
# ============================================================================
# Each stage runs its ORFS steps into BUILD/LEVEL/ and leaves a database.
# A stage is redone when the hash of its inputs changes (flow/stamp.sh).
# The flow's steps within a stage must run in order, so its make runs with
# one job even when this one runs several.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
    FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$(BUILD_PATH)/$(1) \
    RESULTS_DIR=$(BUILD_PATH)/$(1) \
    LOG_DIR=$(BUILD_PATH)/$(1)/logs \
    REPORTS_DIR=$(BUILD_PATH)/$(1)/reports \
    OBJECTS_DIR=$(BUILD_PATH)/$(1)/objects \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="$(DONT_USE_$(2))" \
    $(ORFS_ARGS)

SOURCES_$(LANE) = $(or $(LANE_SOURCES),$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)))
SOURCES_$(TOP)  = $(or $(TOP_SOURCES),$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
ABSTRACT_$(LANE) =
ABSTRACT_$(TOP)  = $(BUILD)/$(LANE)/views/$(LANE).lef $(BUILD)/$(LANE)/views/$(LANE)_SS.lib
SCAN_CHAINS_$(LANE) =
SCAN_CHAINS_$(TOP)  = $(BUILD)/$(LANE)/scan_chains.txt

SETTINGS = flow/common.mk flow/$(1)/config.mk
CONSTRAINTS = constraints/$(1).sdc constraints/long_life.tcl

define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place
$(1)-synth:        $(BUILD)/$(1)/1_synth.odb
$(1)-floorplan:    $(BUILD)/$(1)/2_floorplan.odb
$(1)-global-place: $(BUILD)/$(1)/3_3_place_gp.odb
$(1)-place:        $(BUILD)/$(1)/3_place.odb

$(BUILD)/$(1)/inputs/synth: FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_synth) $$(LANE_SOURCES) $$(TOP_SOURCES) $$(ORFS_ARGS)" \
	    $$(SOURCES_$(1)) $$(ABSTRACT_$(1)) $$(call SETTINGS,$(1)) $$(call CONSTRAINTS,$(1))

$(BUILD)/$(1)/1_synth.odb: $(BUILD)/$(1)/inputs/synth
	$$(call orfs,$(1),synth) $$(if $$(LANE_SOURCES),LANE_SOURCES="$$(abspath $$(LANE_SOURCES))") do-yosys-canonicalize do-yosys do-1_synth

$(BUILD)/$(1)/inputs/floorplan: $(BUILD)/$(1)/1_synth.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_floorplan) $$(ORFS_ARGS)" $(BUILD)/$(1)/1_2_yosys.v $(BUILD)/$(1)/1_synth.sdc \
	    $$(ABSTRACT_$(1)) $$(call SETTINGS,$(1)) flow/$(1)/floorplan.tcl flow/$(1)/io.tcl flow/$(1)/pdn.tcl flow/scan_swap.tcl

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/inputs/floorplan
	$$(call orfs,$(1),floorplan) do-floorplan

$(BUILD)/$(1)/inputs/global-place: $(BUILD)/$(1)/2_floorplan.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_place) $$(ORFS_ARGS)" $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/2_floorplan.sdc \
	    $$(ABSTRACT_$(1)) $$(SCAN_CHAINS_$(1)) $$(call SETTINGS,$(1)) flow/scan_stitch.tcl flow/port_buffers.tcl \
	    $$(wildcard flow/$(1)/gates.tcl) flow/place_connect.tcl

$(BUILD)/$(1)/3_3_place_gp.odb: $(BUILD)/$(1)/inputs/global-place
	$$(call orfs,$(1),place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BUILD)/$(1)/inputs/place: $(BUILD)/$(1)/3_3_place_gp.odb FORCE
	flow/stamp.sh $$@ "$$(DONT_USE_place) $$(ORFS_ARGS)" $(BUILD)/$(1)/3_3_place_gp.odb $(BUILD)/$(1)/2_floorplan.sdc \
	    $$(ABSTRACT_$(1)) $$(call SETTINGS,$(1)) flow/place_connect.tcl

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/inputs/place
	$$(call orfs,$(1),place) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/backend.mk

FORCE:

# ============================================================================
# Checks
# ============================================================================
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
CHECK_STAGE ?= 3_place

# Checks read the database as it stands and never rebuild it
check-floorplan-%:
	CHECK_LEVEL=$* CHECK_ODB=$(BUILD)/$*/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/reports/check_floorplan.txt
	@tail -1 $(BUILD)/$*/reports/check_floorplan.txt | grep -q "FLOORPLAN PASS"

check-floorplan: check-floorplan-$(LANE)

# The bad case must fail, and on the items it breaks
check-floorplan-bad:
	mkdir -p $(BUILD)/flow/bad
	cp $(BUILD)/$(LANE)/3_place.odb $(BUILD)/flow/bad/3_place.odb
	BAD_ODB=$(BUILD)/flow/bad/3_place.odb $(OPENROAD) tests/cases/floorplan_bad.tcl > $(BUILD)/flow/bad/edit.log 2>&1
	-CHECK_LEVEL=$(LANE) CHECK_ODB=$(BUILD)/flow/bad/3_place.odb CHECK_SETTINGS=tests/cases/floorplan_bad.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/flow/bad/check.txt 2>&1
	@grep "^FAIL" $(BUILD)/flow/bad/check.txt
	@grep -q "FLOORPLAN FAIL" $(BUILD)/flow/bad/check.txt
	@grep -q "^FAIL  macro/pins_inward/" $(BUILD)/flow/bad/check.txt
	@grep -q "^FAIL  pins/south_edge .*feed_valid" $(BUILD)/flow/bad/check.txt
	@grep -q "^FAIL  layers/max_routing" $(BUILD)/flow/bad/check.txt
	@grep -q "^FAIL  scan/chain_ends" $(BUILD)/flow/bad/check.txt
	@grep -q "^FAIL  scan/flops_on_chains" $(BUILD)/flow/bad/check.txt
	@echo "check-floorplan-bad: the bad floorplan fails as expected"

# Constraint, macro and supply gates, one session per mode. A name in the
# SDC that matches nothing shows as an STA 'not found' warning in the log.
PLACE_CHECK_STAGE ?= 3_place
PLACE_CHECK_MODES ?= func shift flow
place-checks-%:
	for mode in $(PLACE_CHECK_MODES); do \
	    $(call orfs,$*,place) run RUN_SCRIPT=$(PROJECT)/flow/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_$$mode \
	        NUM_CORES=4 SDC_MODE=$$mode CHECK_ODB=$(BUILD_PATH)/$*/$(PLACE_CHECK_STAGE).odb > /dev/null 2>&1 & \
	done; \
	wait; \
	status=0; \
	for mode in $(PLACE_CHECK_MODES); do \
	    log=$(BUILD)/$*/logs/3_checks_$$mode.log; \
	    grep -E "^(pass|FAIL|note|timing)" $$log; \
	    grep -q "CHECKS PASS" $$log || status=1; \
	    if grep -E "\[WARNING STA-[0-9]+\].*(not found|matches nothing)" $$log; then \
	        echo "FAIL  $$mode/sdc_names: a constraint matches nothing"; status=1; fi; \
	done; \
	exit $$status

# CI: the lane from RTL through global and detailed placement, with its
# gates in the two sign-off modes on the legalized database. CI places
# without the timing-driven passes, which take half of the run; the flow's
# own targets keep them.
CI_ORFS_ARGS ?= GPL_TIMING_DRIVEN=0
ci-place:
	$(MAKE) --no-print-directory $(LANE)-place ORFS_ARGS="$(CI_ORFS_ARGS)"
	status=0; \
	$(MAKE) --no-print-directory place-checks-$(LANE) PLACE_CHECK_STAGE=3_place PLACE_CHECK_MODES="func shift" || status=1; \
	$(MAKE) --no-print-directory check-floorplan-$(LANE) CHECK_STAGE=3_place || status=1; \
	$(MAKE) --no-print-directory check-floorplan-bad || status=1; \
	exit $$status

sizes: $(BUILD)/$(LANE)/1_synth.odb
	python3 flow/sizes.py $(BUILD)/$(LANE)/reports/synth_stat.txt $(BUILD)/flow/sizes.txt

clean-flow:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP)

# ============================================================================
# Lane abstract
# ============================================================================
# LEF and Liberty of the lane for the top, from the lane's final database
# once it exists, else from its placed one (CI). The lane's final views are
# the same files, and an abstract of the placed lane written after them
# would replace them.
ABSTRACT_STAGE ?= $(if $(wildcard $(BUILD)/$(LANE)/6_final.odb),6_final,3_place)
ABSTRACT_CORNERS := SS:WC TT:TC FF:BC
.PHONY: $(LANE)-abstract
$(LANE)-abstract: $(BUILD)/$(LANE)/views/$(LANE).lef

$(BUILD)/$(LANE)/inputs/abstract: FORCE
	flow/stamp.sh $@ "$(ABSTRACT_STAGE)" $(BUILD)/$(LANE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl \
	    $(call CONSTRAINTS,$(LANE))

$(BUILD)/$(LANE)/views/$(LANE).lef $(BUILD)/$(LANE)/views/$(LANE)_SS.lib: $(BUILD)/$(LANE)/inputs/abstract
	for pair in $(ABSTRACT_CORNERS); do \
	    $(call orfs,$(LANE),place) run CORNER=$${pair#*:} RUN_SCRIPT=$(PROJECT)/flow/abstract.tcl \
	        RUN_LOG_NAME_STEM=abstract_$${pair%:*} SDC_MODE=func SDC_VIEW=abstract \
	        ABSTRACT_ODB=$(BUILD_PATH)/$(LANE)/$(ABSTRACT_STAGE).odb ABSTRACT_DIR=$(BUILD_PATH)/$(LANE)/views ABSTRACT_CORNER=$${pair%:*} || exit 1; \
	done

# ============================================================================
# Models, project checks and sign-off
# ============================================================================
include model/model.mk
include scripts/checks.mk

SIGNOFF_JOBS ?= 4

.PHONY: test-model signoff-function-% signoff-early-lane signoff-early-top ci ci-flow
test-model:
	python3 -m pytest -q model/test_model.py

# Lock, design rules, bench, coverage and mutants at one level, in its own
# folder
signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function-$*

# Constraints and taps before routing: the lane on its placed database, the
# top on its synthesized netlist
EARLY_LANE_ODB ?= $(BUILD)/$(LANE)/3_place.odb
signoff-early-lane:
	signoff run signoff/$(LANE).toml --early $(EARLY_LANE_ODB) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early-$(LANE)

signoff-early-top:
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_2_yosys.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early-$(TOP)

# ============================================================================
# Whole sign-off
# ============================================================================
# Every level from its sources to GDS, then the command on each level and
# the project's own checks on the final databases. The lane's command and
# checks run beside the top's flow, and the top's checks beside its command.
# The clock transition check of each level follows its command, whose
# extraction it reads.
# The lane's report stands under build/signoff, where the top's levels check
# reads it, so the lane's command runs first. The top's checks run one after
# another, since the power activity and flat timing each take about 15 GB,
# and the kernel is told to stop them before the command when memory runs
# out.
# Each command and check leaves its exit status under SIGNOFF_STATUS, so
# that one failure does not stop the others, and the summary fails on any.
# The release of both levels comes last, so the run's name (RUN_NAME, see
# Release) is checked before the flow starts.
# The sign-off configurations name files under build/, so this target
# serves the default BUILD only.
SIGNOFF_STATUS  = $(BUILD)/signoff-status
SIGNOFF_PARTS  := signoff-command-$(LANE) signoff-command-$(TOP) signoff-checks-$(LANE) signoff-checks-$(TOP) \
                  signoff-clock-slew-$(LANE) signoff-clock-slew-$(TOP)
CHECKS_$(LANE)  = checks-gating $(foreach check,slvt trunk figures scan xprop-final,checks-$(check)-$(LANE))
CHECKS_$(TOP)   = checks-rate checks-power-final-$(TOP) checks-flat-$(TOP) \
                  $(foreach check,slvt trunk figures scan xprop-final,checks-$(check)-$(TOP))

.PHONY: signoff signoff-flow-$(LANE) signoff-flow-$(TOP) $(SIGNOFF_PARTS)
signoff:
	@[ "$(BUILD)" = build ] || { echo "make signoff: the sign-off configurations read build/, not $(BUILD)"; exit 1; }
	$(RELEASE_NAME_CHECK)
	$(SIGNOFF_FLAG_CHECK)
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j 4 $(SIGNOFF_PARTS)
	$(MAKE) --no-print-directory release; echo $$? > $(SIGNOFF_STATUS)/release
	@status=0; \
	for file in $(SIGNOFF_STATUS)/*; do \
	    printf '%-44s %s\n' "$$(basename $$file)" "$$( [ "$$(cat $$file)" = 0 ] && echo pass || echo "FAIL (exit $$(cat $$file))")"; \
	    [ "$$(cat $$file)" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-flow-$(LANE):
	$(MAKE) --no-print-directory $(LANE)-views

signoff-flow-$(TOP): signoff-flow-$(LANE)
	$(MAKE) --no-print-directory $(TOP)-final

# The command's runs stand in recipes without a sub-make, so that make -n
# only prints them. With --record (the default) each renews its level's
# rows of runs/signoff.csv, which is committed with the run's record. With
# SIGNOFF_FLAG=--release each is held to the release bars instead: nothing
# open, the committed views equal to the ones just built (rebuilt) and the
# main figures within 2% of the committed rows of runs/signoff.csv
# (record), so that a release from a fresh clone needs one command run a
# level.
SIGNOFF_FLAG ?= --record
SIGNOFF_FLAG_CHECK = @case '$(SIGNOFF_FLAG)' in --record|--release) ;; *) echo "make $@: SIGNOFF_FLAG is --record or --release, not '$(SIGNOFF_FLAG)'"; exit 1;; esac
signoff-command-$(LANE): signoff-flow-$(LANE)
	$(SIGNOFF_FLAG_CHECK)
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/$(LANE).toml $(SIGNOFF_FLAG) -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STATUS)/command-$(LANE)

signoff-command-$(TOP): signoff-flow-$(TOP) signoff-command-$(LANE)
	$(SIGNOFF_FLAG_CHECK)
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAG) -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STATUS)/command-$(TOP)

define signoff_checks
signoff-checks-$(1): signoff-flow-$(1)
	mkdir -p $$(SIGNOFF_STATUS)
	echo 500 > /proc/self/oom_score_adj 2>/dev/null || true; \
	for check in $$(CHECKS_$(1)); do \
	    $$(MAKE) --no-print-directory -j 1 $$$$check; echo $$$$? > $$(SIGNOFF_STATUS)/$$$$check; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_checks,$(level))))

# The clock transition check reads the parasitics that the level's command
# run extracted, so it follows the command
define signoff_clock_slew
signoff-clock-slew-$(1): signoff-command-$(1)
	mkdir -p $$(SIGNOFF_STATUS)
	$$(MAKE) --no-print-directory -j 1 checks-clock-slew-$(1); echo $$$$? > $$(SIGNOFF_STATUS)/checks-clock-slew-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_clock_slew,$(level))))

# ============================================================================
# Release
# ============================================================================
# The hand-off files of both levels, from the final databases and the
# sign-off runs on them, with a manifest of sizes, hashes, run and commit.
# The release fails when a file that a level's sign-off run read has changed
# since. release-views then copies the lane's abstract into views/ for
# commit.
RELEASE_DIR        = $(BUILD)/release
# A level built by an earlier run, as LEVEL=RUN@COMMIT (a top on a lane's views)
RELEASE_LEVEL_RUNS ?=
# The levels released, both when empty; the lane alone renews views/
RELEASE_LEVELS     ?=
# The run's name in the manifest: RUN_NAME=R40 on the command line, else
# checkout-COMMIT, from the commit that make started on. It is exported,
# so that the sub-makes of make signoff release under the same name after
# the command runs have renewed runs/signoff.csv.
ifeq ($(origin RUN_NAME),undefined)
RUN_NAME := checkout-$(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unversioned)
endif
export RUN_NAME
RELEASE_NAME_CHECK = @[[ '$(RUN_NAME)' =~ ^[A-Za-z0-9_.-]+$$ ]] || { echo "make $@: run name '$(RUN_NAME)': letters, digits, '_', '.' and '-' only"; exit 1; }

.PHONY: release release-views
release:
	$(RELEASE_NAME_CHECK)
	python3 scripts/release.py collect --build $(BUILD) --out $(RELEASE_DIR) --run '$(RUN_NAME)' \
	    $(foreach entry,$(RELEASE_LEVEL_RUNS),--level-run '$(entry)') $(foreach level,$(RELEASE_LEVELS),--level $(level))

release-views:
	python3 scripts/release.py views --release $(RELEASE_DIR) --views views

checks-xprop-final-%:
	$(MAKE) --no-print-directory checks-xprop-$* XPROP_NETLIST="$(SCAN_NETLISTS_$*)"

checks-power-final-%:
	$(MAKE) --no-print-directory checks-power-activity
	$(MAKE) --no-print-directory checks-power-$*

# The lane through placement and its gates, then its abstract, the top's
# synthesis and the early sign-off of both levels
ci-flow:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory signoff-early-lane
	$(MAKE) --no-print-directory $(LANE)-abstract
	$(MAKE) --no-print-directory $(TOP)-synth
	$(MAKE) --no-print-directory signoff-early-top

ci:
	$(MAKE) --no-print-directory test-model
	$(MAKE) --no-print-directory -j 4 --output-sync=target checks-selftest checks-gating checks-rate
	$(MAKE) --no-print-directory check-settings
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-flow signoff-function-$(LANE) signoff-function-$(TOP)

# Long-life derates and transition limits in the committed constraints; the
# bad case, with an eased data derate, must fail
.PHONY: check-settings
check-settings:
	mkdir -p $(BUILD)
	python3 scripts/check_settings.py
	@if python3 scripts/check_settings.py --derates tests/cases/checks/settings_bad/long_life.tcl > $(BUILD)/check_settings_bad.log 2>&1; then \
	    cat $(BUILD)/check_settings_bad.log; echo "check-settings: the bad derates passed"; exit 1; fi
	@grep -q "^FAIL .*derate 1.07 is easier" $(BUILD)/check_settings_bad.log
	@echo "check-settings: the bad derates fail as expected"

# Bump feed points of the top's sign-off configuration, from the plan's
# bump pitch and the top's M9 straps
.PHONY: bumps
bumps:
	python3 flow/bumps.py signoff/$(TOP).bumps.toml

# Pin and placement tables of doc/integration.rst, from the lane's LEF and
# the top's final database, each with the run that wrote it
PIN_LANE_LEF ?= $(BUILD)/$(LANE)/views/$(LANE).lef
PIN_TOP_ODB  ?= $(BUILD)/$(TOP)/6_final.odb
PIN_LANE_RUN ?= $(RUN_NAME)
PIN_TOP_RUN  ?= $(RUN_NAME)
.PHONY: pin-tables
pin-tables:
	@[ -n "$(PIN_LANE_RUN)" ] && [ -n "$(PIN_TOP_RUN)" ] || { echo "make pin-tables: name the runs, as RUN_NAME=R40"; exit 1; }
	python3 flow/pin_tables.py --lane-lef $(PIN_LANE_LEF) --top-odb $(PIN_TOP_ODB) \
	    --lane-run '$(PIN_LANE_RUN)' --top-run '$(PIN_TOP_RUN)'

# Layout pictures for runs/images: unit groups, macros and the core clock
# trunk from a level's database, and the congestion of its global route.
# PICTURE_BUILD holds the databases, PICTURE_WORK the extracted data.
PICTURE_BUILD ?= $(BUILD)
PICTURE_WORK  ?= $(BUILD)/pictures
PICTURE_RUN   ?= checkout $(shell git rev-parse --short HEAD)
PICTURE_FONT  ?= /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf
PICTURE_STAGE ?= 3_place
picture_name   = $(if $(filter $(LANE),$(1)),lane,top)
picture_pixels = $(if $(filter $(LANE),$(1)),1100,1600)

# level, stage, view, picture suffix
define picture
	PICTURE_ODB=$(PICTURE_BUILD)/$(1)/$(2).odb PICTURE_VIEW=$(3) PICTURE_CLOCK=core_clk \
	    PICTURE_DATA=$(PICTURE_WORK)/$(1)_$(2)_$(3).txt $(OPENROAD) flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py $(PICTURE_WORK)/$(1)_$(2)_$(3).txt \
	    runs/images/$(call picture_name,$(1))_$(4).png \
	    "$(1), $(PICTURE_RUN), $(PICTURE_BUILD)/$(1)/$(2).odb" \
	    --pixels $(call picture_pixels,$(1)) --font $(PICTURE_FONT)
endef

.PHONY: pictures picture-final-% picture-place-%
picture-final-%:
	mkdir -p runs/images $(PICTURE_WORK)
	$(call picture,$*,6_final,layout,final)
	$(call picture,$*,5_1_grt,congestion,congestion)

picture-place-%:
	mkdir -p runs/images $(PICTURE_WORK)
	$(call picture,$*,$(PICTURE_STAGE),layout,place)

pictures: $(foreach level,$(LEVELS),picture-final-$(level) picture-place-$(level))
