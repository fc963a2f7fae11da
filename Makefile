# Lowick-FRX build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
SYNTH := $(BUILD)/synth

# Read the source lists from the design descriptions
json_words = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join($(2)))")
TOP_RTL := $(call json_words,design.json,d['files'])
LANE_RTL := $(call json_words,designs/frx_lane.json,d['files'])
BENCH_TOP := $(call json_words,design.json,[d['bench']['top']])
BENCH_FILES := $(call json_words,design.json,d['bench']['files'])
BENCH_TESTS := $(call json_words,design.json,[p.split('=', 1)[1] for p in d['bench']['plusargs']])
SRAM_MODELS := $(wildcard tb/models/*.v)

include tools/tools.mk
include scripts/checks.mk

# Stages of the layout flow
include flow/flow.mk
include flow/handoff.mk
place: lane-place top-place

# Protocol models
include model/model.mk

# Tracker cases
include tests/tracker/tracker.mk

# Predictor cases
include tests/predictor/predictor.mk

# Top clock gate runs
include tests/gates/gates.mk

# What the layout flow hands on
LANE_PLACE_TARGET ?= lane-place
LANE_BUILD ?= $(BUILD)/flow/frx_lane
TOP_BUILD ?= $(BUILD)/flow/frx_top
LANE_PLACED_DEF ?= $(LANE_BUILD)/5_stitch.def
LANE_PLACED_NETLIST ?= $(BUILD)/ci/frx_lane_placed.v
LAYOUT_TARGET ?= layout
FLOORPLAN_CHECK_TARGET ?= check-floorplan

# Checks that CI runs from the bench's sign-off, coverage and mutants included
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: synth lint bench model place early equivalence ci signoff release handoff clean FORCE
.PHONY: ci-bench ci-place ci-equivalence ci-early ci-floorplan

# Record the content of a stage's inputs
# The stamp is rewritten only when a hash differs, so a stage reruns when its
# inputs change and not when they are only touched or checked out again.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH)/frx_lane.v $(SYNTH)/frx_top.v

$(SYNTH)/frx_lane.inputs: FORCE
	$(call content_stamp,$(LANE_RTL) constraints/frx_lane.sdc tools/synth.tcl tools/tools.mk)

$(SYNTH)/frx_lane.v: $(SYNTH)/frx_lane.inputs
	@echo "synth: frx_lane"
	@rm -rf $(SYNTH)/frx_lane.stages
	$(call synthesize,frx_lane,constraints/frx_lane.sdc,$@,$(SYNTH)/frx_lane.stages,-,$(LANE_RTL),$(SYNTH)/frx_lane.log)

$(SYNTH)/frx_top.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) constraints/frx_top.sdc tools/synth.tcl tools/tools.mk)

# The lane is a hardened block, so the top is built with the lane as a black box.
$(SYNTH)/frx_top.v: $(SYNTH)/frx_top.inputs
	@echo "synth: frx_top with frx_lane as a black box"
	@rm -rf $(SYNTH)/frx_top.stages
	$(call synthesize,frx_top,constraints/frx_top.sdc,$@,$(SYNTH)/frx_top.stages,frx_lane,$(TOP_RTL),$(SYNTH)/frx_top.log)

# Lint
lint: $(BUILD)/lint/frx_top.done

$(BUILD)/lint/frx_top.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) tools/lint_cells.v tools/tools.mk)

$(BUILD)/lint/frx_top.done: $(BUILD)/lint/frx_top.inputs
	@echo "lint: frx_top and its lanes"
	$(call lint_rtl,frx_top,$(TOP_RTL),$(BUILD)/lint/frx_top.log)
	@touch $@

# Testbench on the RTL
BENCH := $(BUILD)/bench
BENCH_SEED ?= 1

# Runs that only this target takes, since sign-off allows twelve, and the
# run of each reset alone again from random start states
# Every run takes core_clk's period from the design file, as sign-off does.
CORE_PERIOD := $(call json_words,design.json,[str(c['period_ns']) for c in d['clocks'] if c['port'] == 'core_clk'])
BENCH_PLUSARGS ?= +period_ns=$(CORE_PERIOD)

MAKE_ONLY_TESTS := deskew_start reset_alone reset_flush_rx reset_flush_core reset_config reset_counters reset_access reset_rejoin \
	reorder_slot reorder_load reorder_source reorder_half release_ahead lost_ahead lost_stored lookup_skipped lane_outage flush_pop \
	budget_serve
RANDOM_START_SEEDS ?= 1 2 3 4 5
DESIGN_TOP := $(call json_words,design.json,[d['top']])

# Every run once more at 137.5 MHz, since a chip at that clock takes the
# same release
BENCH_137 := $(BENCH)/clock_137
CORE_PERIOD_137 := 7.2727

bench: $(addprefix $(BENCH)/,$(addsuffix .pass,$(BENCH_TESTS) $(MAKE_ONLY_TESTS))) \
	$(addprefix $(BENCH)/random_start_,$(addsuffix .pass,$(RANDOM_START_SEEDS))) \
	$(addprefix $(BENCH_137)/,$(addsuffix .pass,$(BENCH_TESTS) $(MAKE_ONLY_TESTS)))

$(BENCH)/files.inputs: FORCE
	$(call content_stamp,$(SRAM_MODELS) $(TOP_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) tools/tools.mk)

$(BENCH)/files.f: $(BENCH)/files.inputs
	@printf '%s\n' -Itb $(SRAM_MODELS) $(TOP_RTL) $(BENCH_FILES) > $@

$(BENCH)/%.pass: $(BENCH)/files.f
	@echo "bench: $* (seed $(BENCH_SEED))"
	@$(call simulate,$(BENCH_TOP),$<,$*,$(BENCH_SEED),$(BENCH)/$*.log)
	@touch $@

$(BENCH_137)/%.pass: BENCH_PLUSARGS = +period_ns=$(CORE_PERIOD_137)
$(BENCH_137)/%.pass: $(BENCH)/files.f
	@echo "bench: $* at $(CORE_PERIOD_137) ns (seed $(BENCH_SEED))"
	@mkdir -p $(@D)
	@$(call simulate,$(BENCH_TOP),$<,$*,$(BENCH_SEED),$(BENCH_137)/$*.log)
	@grep -q "core period $(CORE_PERIOD_137) ns" $(BENCH_137)/$*.log || { echo "bench: $* did not run at $(CORE_PERIOD_137) ns"; exit 1; }
	@touch $@

$(BENCH)/random_start_%.pass: $(BENCH)/files.f
	@echo "bench: reset_alone from a random start state (seed $*)"
	@$(call simulate_random,$(BENCH_TOP),$<,reset_alone,$*,$(BENCH)/random_start_$*.log,$(DESIGN_TOP))
	@touch $@

# Surviving mutants of the lane, on the bench's runs
include tests/mutants/mutants.mk

# Functional ECOs on the routed top, after the bench's run lists that they take
include eco/eco.mk

# Write the placed lane as a netlist
define netlist_script
read_lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $(LANE_PLACED_DEF)
write_verilog $(BUILD)/ci/frx_lane_placed.v
endef
export netlist_script

$(BUILD)/ci/frx_lane_placed.v: $(LANE_PLACED_DEF)
	@echo "netlist: $(LANE_PLACED_DEF)"
	@mkdir -p $(@D)
	@echo "$$netlist_script" > $(BUILD)/ci/frx_lane_placed.tcl
	$(PNR) $(PNR_FLAGS) $(BUILD)/ci/frx_lane_placed.tcl > $(BUILD)/ci/frx_lane_placed.log 2>&1 || { tail -20 $(BUILD)/ci/frx_lane_placed.log; exit 1; }

# Equivalence of the lane's placed netlist with the RTL
EQUIV := $(BUILD)/equivalence

equivalence: $(EQUIV)/frx_lane.pass

$(EQUIV)/frx_lane.inputs: $(LANE_PLACED_NETLIST) FORCE
	$(call content_stamp,$(LANE_PLACED_NETLIST) $(LANE_RTL) $(PROVE_EQUAL_FILES))

$(EQUIV)/frx_lane.pass: $(EQUIV)/frx_lane.inputs
	@echo "equivalence: $(LANE_PLACED_NETLIST)"
	@$(call prove_equal,frx_lane,$(LANE_PLACED_NETLIST),$(SYNTH)/frx_lane.stages,$(EQUIV)/frx_lane,core_clk$(comma)rxclk,$(LANE_RTL))
	@touch $@

comma := ,

# Constraints before routing
# The lane is judged on its placed DEF where one exists, the top on its netlist.
LANE_EARLY_VIEW ?= $(LANE_PLACED_DEF)

early: $(SYNTH)/frx_top.v $(SYNTH)/frx_lane.v
	@lane_view=$(LANE_EARLY_VIEW); \
	if [ ! -f "$$lane_view" ]; then lane_view=$(SYNTH)/frx_lane.v; fi; \
	echo "early: frx_lane on $$lane_view"; \
	signoff run signoff/frx_lane.toml --early "$$lane_view" --out $(BUILD)/signoff-early-frx_lane
	@echo "early: frx_top on $(SYNTH)/frx_top.v"
	signoff run signoff/frx_top.toml --early $(SYNTH)/frx_top.v -D lane=$(LANE_BUILD) --out $(BUILD)/signoff-early-frx_top

# Continuous integration
ci: bench tracker-cases tracker-cases-bad tracker-mutants tracker-equivalent tracker-equivalent-bad predictor-cases predictor-cases-bad gate-test gate-test-bad handoff-power-bad power-reorder-bad flat-timing-137-bad ci-bench ci-place ci-equivalence ci-early ci-floorplan
	@echo "ci: every part passed"

ci-bench:
	@echo "ci: sign-off checks $(CI_SIGNOFF_CHECKS) of frx_top"
	signoff run signoff/frx_top.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff-ci

ci-place: synth
	@echo "ci: lane flow through global placement"
	$(MAKE) $(LANE_PLACE_TARGET)

ci-equivalence: ci-place
	@echo "ci: placed lane netlist against the RTL"
	$(MAKE) equivalence

ci-early: ci-place
	@echo "ci: early sign-off of both levels"
	$(MAKE) early

ci-floorplan: ci-place
	@echo "ci: floorplan and scan targets"
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)
	@echo "ci: floorplan check on the lane without a spare cluster"
	$(MAKE) check-floorplan-spares-bad
	@echo "ci: floorplan check on the lane with spares misused"
	$(MAKE) floorplan-bad

# Sign-off of both levels, lane first, then the own checks
# SIGNOFF_FLAGS takes --record for a run of record.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: synth
	$(MAKE) $(LAYOUT_TARGET)
	$(MAKE) check-floorplan-lane check-floorplan-top
	@echo "signoff: frx_lane"
	signoff run signoff/frx_lane.toml -D layout=$(LANE_BUILD) --out $(BUILD)/signoff/frx_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: frx_top"
	signoff run signoff/frx_top.toml -D lane=$(LANE_BUILD) -D layout=$(TOP_BUILD) --out $(BUILD)/signoff/frx_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@echo "signoff: the project's own checks"
	$(MAKE) own-checks

# The release bars of both levels, where nothing may be open
release:
	signoff run signoff/frx_lane.toml -D layout=$(LANE_BUILD) --out $(BUILD)/release/frx_lane -j $(SIGNOFF_JOBS) --release
	signoff run signoff/frx_top.toml -D lane=$(LANE_BUILD) -D layout=$(TOP_BUILD) --out $(BUILD)/release/frx_top -j $(SIGNOFF_JOBS) --release

clean:
	rm -rf $(SYNTH) $(BUILD)/lint $(BENCH) $(EQUIV) $(BUILD)/signoff-*

FORCE:
