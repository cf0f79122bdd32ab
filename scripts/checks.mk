# ----------------------------------------------------------------------------
# checks.mk  Project check scripts beside the sign-off command
# ----------------------------------------------------------------------------
FLOW_HOME       ?= /opt/orfs/flow
CHECKS_BUILD    ?= $(BUILD)/checks
CHECKS_CASES    := tests/cases/checks
CHECKS_FINAL    ?= 6_final
FIGURES_STAGE   ?= $(CHECKS_FINAL)
RESET_CYCLES    ?= 16
GATING_THREADS  ?= 4
RATE_THREADS    ?= 2
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: checks-selftest checks-selftest-xprop checks-selftest-slvt checks-selftest-figures \
        checks-selftest-trunk checks-selftest-power checks-selftest-scan checks-selftest-gating checks-gating \
        checks-selftest-idle checks-rate checks-selftest-rate checks-selftest-clock-slew

# ============================================================================
# Checks by level
# ============================================================================
# The checks read the level's databases as they stand and never start the
# flow. XPROP_NETLIST selects a netlist run in place of the RTL.
# The lane's bench with a second lane whose gates are forced on by
# test_mode, compared at every port on every cycle, and a monitor on the
# gated lane that each gate closes once its group is idle
checks-gating:
	python3 scripts/gating_lockstep.py --threads $(GATING_THREADS) --build $(CHECKS_BUILD)/gating_lockstep

# The system bench on the RTL with a probe in each lane's DFA engine, the
# workload on three seeds, against the goal of 16 bytes per core cycle
checks-rate:
	python3 scripts/dfa_rate.py --threads $(RATE_THREADS) --build $(CHECKS_BUILD)/dfa_rate

checks-xprop-%:
	python3 scripts/xprop_sim.py $* $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) \
	    --reset-cycles $(RESET_CYCLES) --build $(CHECKS_BUILD)/xprop_sim

checks-slvt-%:
	python3 scripts/slvt_share.py $(BUILD)/$*/$(CHECKS_FINAL).odb --build $(CHECKS_BUILD)/slvt_share/$*

checks-figures-%:
	mkdir -p $(CHECKS_BUILD)/floorplan_figures
	FIGURES_ODB=$(BUILD)/$*/$(FIGURES_STAGE).odb FIGURES_REPORT=$(CHECKS_BUILD)/floorplan_figures/$*.txt \
	    $(CHECKS_OPENROAD) scripts/floorplan_figures.tcl

checks-trunk-%:
	TRUNK_ODB=$(BUILD)/$*/$(CHECKS_FINAL).odb $(CHECKS_OPENROAD) scripts/clock_trunk_layers.tcl

# Power at SS over every Vt, with the SRAMs' views so that the netlist links
POWER_LIBERTY ?= $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*)) \
                 $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Workload and idle activity of the top's final netlist with the lane's, one
# SAIF for each over a window of steady state
POWER_ACTIVITY_BUILD ?= $(CHECKS_BUILD)/power_activity
POWER_THREADS        ?= 6
POWER_TOP_NETLIST    ?= $(BUILD)/deflate_scanner/$(CHECKS_FINAL).v
POWER_TOP_SPEF       ?= $(BUILD)/deflate_scanner/$(CHECKS_FINAL).spef
POWER_TOP_SDC        ?= $(BUILD)/deflate_scanner/$(CHECKS_FINAL).sdc
POWER_LANE_NETLIST   ?= $(BUILD)/scanner_lane/$(CHECKS_FINAL).v
POWER_LANE_SPEF      ?= $(BUILD)/scanner_lane/$(CHECKS_FINAL).spef
POWER_LANE_COPIES    := 0 1 2 3 4 5 6 7

.PHONY: checks-power-activity
checks-power-activity:
	python3 scripts/power_activity.py $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST) \
	    --threads $(POWER_THREADS) --build $(POWER_ACTIVITY_BUILD)

# Each lane copy takes the lane's parasitics under its instance path
POWER_NETLISTS_deflate_scanner = $(POWER_TOP_NETLIST) $(POWER_LANE_NETLIST)
POWER_SPEFS_deflate_scanner    = $(POWER_TOP_SPEF) \
                                 $(foreach copy,$(POWER_LANE_COPIES),'$(POWER_LANE_SPEF)@{lanes[$(copy)].scanner}')
POWER_SDC_deflate_scanner      = $(POWER_TOP_SDC)
POWER_SCOPE_deflate_scanner    = power_bench/bench/dut
POWER_LOAD_deflate_scanner     = $(POWER_ACTIVITY_BUILD)/workload.saif
POWER_IDLE_deflate_scanner     = $(POWER_ACTIVITY_BUILD)/idle.saif

checks-power-%:
	python3 scripts/power_ratio.py run --top $* \
	    --netlist $(or $(POWER_NETLISTS),$(POWER_NETLISTS_$*),$(BUILD)/$*/$(CHECKS_FINAL).v) \
	    --spef $(or $(POWER_SPEFS),$(POWER_SPEFS_$*),$(BUILD)/$*/$(CHECKS_FINAL).spef) \
	    --sdc $(or $(POWER_SDC),$(POWER_SDC_$*),$(BUILD)/$*/$(CHECKS_FINAL).sdc) --liberty $(POWER_LIBERTY) \
	    --scope $(or $(POWER_SCOPE),$(POWER_SCOPE_$*),$(error POWER_SCOPE is not set)) \
	    --load $(or $(POWER_LOAD),$(POWER_LOAD_$*),$(error POWER_LOAD is not set)) \
	    --idle $(or $(POWER_IDLE),$(POWER_IDLE_$*),$(error POWER_IDLE is not set)) \
	    --build $(CHECKS_BUILD)/power_ratio/$*

# The top's chains run through the lanes, so its netlist comes with the lane's
SCAN_NETLISTS_scanner_lane    = $(BUILD)/scanner_lane/$(CHECKS_FINAL).v
SCAN_NETLISTS_deflate_scanner = $(BUILD)/deflate_scanner/$(CHECKS_FINAL).v $(BUILD)/scanner_lane/$(CHECKS_FINAL).v
checks-scan-%:
	python3 scripts/scan_shift_sim.py $* $(or $(SCAN_CHAINS),$(BUILD)/$*/scan_chains.txt) $(SCAN_NETLISTS_$*) \
	    --build $(CHECKS_BUILD)/scan_shift_sim/$*

# Clock transition: every pin of the level's clock networks at each sign-off
# corner and mode, on the final database with the parasitics that the
# sign-off command extracted at that corner (its parasitics folder, so the
# check runs after the command), against the specification's 70 ps. The
# top reads the lane's timing view at the corner.
CLOCK_SLEW_CORNERS            ?= SS TT FF
CLOCK_SLEW_MODES              ?= func shift
CLOCK_SLEW_LIMIT_PS           := 70
CLOCK_SLEW_SIGNOFF            ?= $(BUILD)/signoff
CLOCK_SLEW_BLOCK_scanner_lane    =
CLOCK_SLEW_BLOCK_deflate_scanner = $(BUILD)/scanner_lane/views/scanner_lane_CORNER.lib
checks-clock-slew-%:
	@mkdir -p $(CHECKS_BUILD)/clock_slew/$*
	@status=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
	    for mode in $(CLOCK_SLEW_MODES); do \
	        log=$(CHECKS_BUILD)/clock_slew/$*/$$corner-$$mode.log; \
	        FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_LEVEL=$* CLOCK_SLEW_ODB=$(BUILD)/$*/$(CHECKS_FINAL).odb \
	        CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SIGNOFF)/$*/parasitics/$$corner.spef CLOCK_SLEW_SDC=constraints/$*.sdc \
	        CLOCK_SLEW_BLOCK_LIBS="$(subst CORNER,$$corner,$(CLOCK_SLEW_BLOCK_$*))" \
	        CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	            $(CHECKS_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1; \
	        grep -E "^(pass|FAIL)  " $$log | grep -v "^FAIL  $$corner/$$mode/clock_pin " || echo "FAIL  $$corner/$$mode gave no items, see $$log"; \
	        grep "^FAIL  $$corner/$$mode/clock_pin " $$log | head -n 10; \
	        tail -n 1 $$log | grep -qx "CLOCK SLEW PASS" || status=1; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "CLOCK SLEW PASS"; else echo "CLOCK SLEW FAIL"; exit 1; fi

# ============================================================================
# Self-test on bad inputs
# ============================================================================
# Each script must fail on its bad input with its own verdict line, so a
# crash or a missing tool does not count as the expected failure.
SELFTEST := $(CHECKS_BUILD)/selftest
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then cat $(SELFTEST)/$(1).log; echo "selftest $(1): passed a bad input"; exit 1; fi
	@grep -q "^$(3)" $(SELFTEST)/$(1).log || { cat $(SELFTEST)/$(1).log; echo "selftest $(1): failed without '$(3)'"; exit 1; }
	@grep "^FAIL" $(SELFTEST)/$(1).log || true
	@echo "selftest $(1): fails as expected"
endef

checks-selftest-xprop:
	$(call expect_failure,xprop,python3 scripts/xprop_sim.py scanner_lane --netlist $(CHECKS_CASES)/xprop_unreset_lane.v --build $(SELFTEST),XPROP FAIL)

checks-selftest-slvt:
	$(call expect_failure,slvt,python3 scripts/slvt_share.py $(CHECKS_CASES)/slvt_heavy.v,SLVT FAIL)

checks-selftest-figures:
	@mkdir -p $(SELFTEST)
	CASE_LEFS=$(CHECKS_CASES)/lane_outline.lef CASE_DEF=$(CHECKS_CASES)/floorplan_wide_top.def CASE_ODB=$(SELFTEST)/wide_top.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_CASES)/def_to_odb.tcl > $(SELFTEST)/wide_top.log 2>&1
	$(call expect_failure,figures,env FIGURES_ODB=$(SELFTEST)/wide_top.odb FIGURES_REPORT=$(SELFTEST)/wide_top.txt $(CHECKS_OPENROAD) scripts/floorplan_figures.tcl,FIGURES FAIL)

# The good case has leaf nets on M2 and M3 and via stacks with short jogs at
# the trunk's pins, and must pass
checks-selftest-trunk:
	@mkdir -p $(SELFTEST)
	CASE_LEFS= CASE_DEF=$(CHECKS_CASES)/trunk_low_layer.def CASE_ODB=$(SELFTEST)/trunk_low_layer.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_CASES)/def_to_odb.tcl > $(SELFTEST)/trunk_low_layer.log 2>&1
	CASE_LEFS= CASE_DEF=$(CHECKS_CASES)/trunk_pin_access.def CASE_ODB=$(SELFTEST)/trunk_pin_access.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_CASES)/def_to_odb.tcl > $(SELFTEST)/trunk_pin_access.log 2>&1
	$(call expect_failure,trunk,env TRUNK_ODB=$(SELFTEST)/trunk_low_layer.odb $(CHECKS_OPENROAD) scripts/clock_trunk_layers.tcl,TRUNK FAIL)
	@grep -q "^FAIL  L2 gate   gated_clk" $(SELFTEST)/trunk.log || { cat $(SELFTEST)/trunk.log; echo "selftest trunk: gated_clk not failed"; exit 1; }
	@TRUNK_ODB=$(SELFTEST)/trunk_pin_access.odb $(CHECKS_OPENROAD) scripts/clock_trunk_layers.tcl > $(SELFTEST)/trunk_good.log 2>&1 && \
	    grep -q "^TRUNK PASS" $(SELFTEST)/trunk_good.log || { cat $(SELFTEST)/trunk_good.log; echo "selftest trunk: failed a good input"; exit 1; }

checks-selftest-power:
	$(call expect_failure,power,python3 scripts/power_ratio.py reports $(CHECKS_CASES)/power_load.rpt $(CHECKS_CASES)/power_idle_high.rpt \
	    $(CHECKS_CASES)/power_load_split.rpt $(CHECKS_CASES)/power_idle_high_split.rpt,POWER FAIL)
	$(call expect_failure,power-split,python3 scripts/power_ratio.py reports $(CHECKS_CASES)/power_load.rpt $(CHECKS_CASES)/power_idle_high.rpt \
	    $(CHECKS_CASES)/power_load_split_lost_clock.rpt $(CHECKS_CASES)/power_idle_high_split.rpt,FAIL  split)
	$(call expect_failure,activity,python3 scripts/power_activity.py --check-saif $(CHECKS_CASES)/activity_late.saif 0 10000,ACTIVITY FAIL)
	$(call expect_failure,activity-scope,python3 scripts/power_activity.py --check-saif $(CHECKS_CASES)/activity_blocks_only.saif 0 10000,ACTIVITY FAIL)
	$(call expect_failure,power-annotation,python3 scripts/power_ratio.py run --top flat_top \
	    --netlist $(CHECKS_CASES)/flat_skewed_top.v $(CHECKS_CASES)/flat_block.v \
	    --spef $(CHECKS_CASES)/flat_skewed_top.spef '$(CHECKS_CASES)/flat_block.spef@copy_0' '$(CHECKS_CASES)/flat_block.spef@copy_1' \
	    --sdc $(CHECKS_CASES)/flat_skewed.sdc --liberty $(POWER_LIBERTY) --scope power_bench/bench/dut \
	    --load $(CHECKS_CASES)/activity_sparse.saif --idle $(CHECKS_CASES)/activity_sparse.saif \
	    --build $(SELFTEST)/power_annotation,FAIL  only)

checks-selftest-gating:
	@mkdir -p $(SELFTEST)
	sed 's/ || pat_valid || dfa_busy;/ || pat_valid;/' rtl/lane/scanner_lane.sv > $(SELFTEST)/scanner_lane_awake.sv
	@! cmp -s rtl/lane/scanner_lane.sv $(SELFTEST)/scanner_lane_awake.sv || { echo "selftest gating: the bad input equals the RTL"; exit 1; }
	$(call expect_failure,gating,python3 scripts/gating_lockstep.py --threads $(GATING_THREADS) --build $(SELFTEST)/gating --replace rtl/lane/scanner_lane.sv=$(SELFTEST)/scanner_lane_awake.sv,LOCKSTEP FAIL)

# Mutants that only hold a gate open. The lanes stay equal at the ports, so
# only the idle check can catch them.
IDLE_MUTANTS                 := back-hold front-busy back-reset front-enable
IDLE_MUTANT_FILE_back-hold    := rtl/lane/scanner_lane.sv
IDLE_MUTANT_SED_back-hold     := s/else if (back_hold != 2'd0)/else if ({~back_hold[1], back_hold[0]} != 2'd0)/
IDLE_MUTANT_FILE_front-busy   := rtl/lane/lane_front.sv
IDLE_MUTANT_SED_front-busy    := s/busy = feed_busy || parser_busy || builder_busy ||/busy = 1'b1 ||/
IDLE_MUTANT_FILE_back-reset   := rtl/lane/scanner_lane.sv
IDLE_MUTANT_SED_back-reset    := s/back_enable    = !rst_n ||/back_enable    = !1'b0 ||/
IDLE_MUTANT_FILE_front-enable := rtl/lane/scanner_lane.sv
IDLE_MUTANT_SED_front-enable  := s/front_enable   = !rst_n || front_busy ||/front_enable   = !rst_n || 1'b1 ||/

checks-selftest-idle-%:
	@mkdir -p $(SELFTEST)
	sed "$(IDLE_MUTANT_SED_$*)" $(IDLE_MUTANT_FILE_$*) > $(SELFTEST)/idle_$*.sv
	@! cmp -s $(IDLE_MUTANT_FILE_$*) $(SELFTEST)/idle_$*.sv || { echo "selftest idle_$*: the bad input equals the RTL"; exit 1; }
	$(call expect_failure,idle_$*,python3 scripts/gating_lockstep.py --threads $(GATING_THREADS) --build $(SELFTEST)/idle_$* --replace $(IDLE_MUTANT_FILE_$*)=$(SELFTEST)/idle_$*.sv,IDLE FAIL)

checks-selftest-idle: $(addprefix checks-selftest-idle-,$(IDLE_MUTANTS))

# Two clock leaves, one loaded past the limit: its pins must fail, the
# other leaf's must not
checks-selftest-clock-slew:
	@mkdir -p $(SELFTEST)
	CASE_LEFS= CASE_DEF=$(CHECKS_CASES)/clock_slew_loaded_leaf.def CASE_ODB=$(SELFTEST)/clock_slew_loaded_leaf.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_CASES)/def_to_odb.tcl > $(SELFTEST)/clock_slew_loaded_leaf.log 2>&1
	$(call expect_failure,clock_slew,env FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_LEVEL=clock_case CLOCK_SLEW_ODB=$(SELFTEST)/clock_slew_loaded_leaf.odb \
	    CLOCK_SLEW_SPEF=$(CHECKS_CASES)/clock_slew_loaded_leaf.spef CLOCK_SLEW_SDC=$(CHECKS_CASES)/clock_slew_case.sdc \
	    CLOCK_SLEW_CORNER=SS CLOCK_SLEW_MODE=func CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) $(CHECKS_OPENROAD) scripts/clock_slew.tcl,CLOCK SLEW FAIL)
	@grep -q "^FAIL  SS/func/clock_pin  *flop_0/CLK " $(SELFTEST)/clock_slew.log || { echo "selftest clock_slew: flop_0/CLK not failed"; exit 1; }
	@! grep -q "^FAIL  .*flop_4/CLK" $(SELFTEST)/clock_slew.log || { echo "selftest clock_slew: the light leaf failed"; exit 1; }

checks-selftest-scan:
	$(call expect_failure,scan,python3 scripts/scan_shift_sim.py scan_case $(CHECKS_CASES)/scan_gated_off.chains $(CHECKS_CASES)/scan_gated_off.v --build $(SELFTEST)/scan,SCAN FAIL)
	$(call expect_failure,scan_broken,python3 scripts/scan_shift_sim.py scan_case $(CHECKS_CASES)/scan_broken.chains $(CHECKS_CASES)/scan_broken.v --build $(SELFTEST)/scan_broken,SCAN FAIL)
	$(call expect_failure,scan_unparsed,python3 scripts/scan_shift_sim.py scan_case $(CHECKS_CASES)/scan_unparsed.chains $(CHECKS_CASES)/scan_broken.v --build $(SELFTEST)/scan_unparsed,SCAN FAIL)

# Stream stalls on seed 1, compiled into the self-test build alone. At this
# share some engines wait for data inside their windows, which the bench's
# record-timed rate does not show.
RATE_SELFTEST_STALL := 70
checks-selftest-rate:
	$(call expect_failure,rate,python3 scripts/dfa_rate.py --threads $(RATE_THREADS) --build $(SELFTEST)/rate \
	    --throttle $(RATE_SELFTEST_STALL) --seeds 1,RATE FAIL)
	@grep -q "^RATE bytes_per_core_cycle .*below" $(SELFTEST)/rate.log || { cat $(SELFTEST)/rate.log; echo "selftest rate: no rate below the limit"; exit 1; }

checks-selftest: checks-selftest-xprop checks-selftest-slvt checks-selftest-figures \
                 checks-selftest-trunk checks-selftest-power checks-selftest-scan checks-selftest-flat checks-selftest-clock-slew \
                 checks-selftest-gating checks-selftest-idle checks-selftest-rate
	@echo "checks-selftest: every script fails on its bad input"

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# Every lane copy is timed through the lane's own netlist and parasitics, in
# one sta session for each corner and mode. The skew limit is the
# specification's core skew across the hierarchy.
FLAT_STA                     ?= sta -no_init -no_splash -threads 4 -exit
FLAT_CORNERS                 ?= SS FF
FLAT_MODES                   ?= func shift
FLAT_SKEW_LIMIT_PS           := 100
FLAT_BLOCK_deflate_scanner   := scanner_lane
FLAT_COPIES_deflate_scanner  := 8
FLAT_TOP_NETLIST             ?= $(BUILD)/$*/$(CHECKS_FINAL).v
FLAT_TOP_SPEF                ?= $(BUILD)/$*/$(CHECKS_FINAL).spef
FLAT_BLOCK_NETLIST           ?= $(BUILD)/$(FLAT_BLOCK_$*)/$(CHECKS_FINAL).v
FLAT_BLOCK_SPEF              ?= $(BUILD)/$(FLAT_BLOCK_$*)/$(CHECKS_FINAL).spef

.PHONY: checks-selftest-flat

checks-flat-%:
	@mkdir -p $(CHECKS_BUILD)/flat_timing/$*
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        log=$(CHECKS_BUILD)/flat_timing/$*/$$corner-$$mode.log; \
	        FLOW_HOME=$(FLOW_HOME) FLAT_TOP=$* FLAT_BLOCK=$(FLAT_BLOCK_$*) FLAT_COPIES=$(FLAT_COPIES_$*) \
	        FLAT_SDC=constraints/$*.sdc FLAT_CLOCK=core_clk FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
	        FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	        FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	        FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1; \
	        grep -E "^(pass|FAIL)  " $$log || echo "FAIL  $$corner/$$mode gave no items, see $$log"; \
	        tail -n 1 $$log | grep -qx "FLAT PASS" || status=1; \
	    done; \
	done; \
	if [ $$status = 0 ]; then echo "FLAT PASS"; else echo "FLAT FAIL"; exit 1; fi

# Two copies of a small block, one behind six extra clock buffers
FLAT_CASE := FLOW_HOME=$(FLOW_HOME) FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_COPIES=2 \
             FLAT_SDC=$(CHECKS_CASES)/flat_skewed.sdc FLAT_CLOCK=core_clk FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) \
             FLAT_TOP_NETLIST=$(CHECKS_CASES)/flat_skewed_top.v FLAT_TOP_SPEF=$(CHECKS_CASES)/flat_skewed_top.spef \
             FLAT_BLOCK_NETLIST=$(CHECKS_CASES)/flat_block.v FLAT_BLOCK_SPEF=$(CHECKS_CASES)/flat_block.spef \
             FLAT_CORNER=SS FLAT_MODE=func

checks-selftest-flat:
	$(call expect_failure,flat,env $(FLAT_CASE) $(FLAT_STA) scripts/flat_timing.tcl,FLAT FAIL)
	@grep -q "^FAIL  SS/func/core_clk_skew " $(SELFTEST)/flat.log || { echo "selftest flat: the skew item did not fail"; exit 1; }
