# Physical flow to global placement

FLOW_BUILD    ?= build/flow
LANE_NETLIST  ?= build/synth/frx_lane.v
TOP_NETLIST   ?= build/synth/frx_top.v
LANE_SDC      ?= constraints/frx_lane.sdc
TOP_SDC       ?= constraints/frx_top.sdc
OPENROAD      ?= openroad
PICTURE_WIDTH ?= 800

LANE_BUILD := $(FLOW_BUILD)/frx_lane
TOP_BUILD  := $(FLOW_BUILD)/frx_top
KIT_VIEWS  := flow/common.tcl flow/tracks.tcl scripts/extract_corners.tcl
SPARE_FLOW := flow/spares.tcl flow/spare_plan.py flow/scan.tcl

# Corner extraction of the routed stages, the same as the own checks'
EXTRACTOR ?= $(OPENROAD) -no_splash -threads 4 -exit

LANE_ENV := EXTRACTOR="$(EXTRACTOR)" DESIGN=frx_lane BUILD_DIR=$(LANE_BUILD) NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC) PARTITION_DIR=$(FLOW_BUILD)
TOP_ENV  := EXTRACTOR="$(EXTRACTOR)" DESIGN=frx_top BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PARTITION_DIR=$(FLOW_BUILD)

# Run one stage, keeping its log beside the database
# $(1): environment, $(2): script, $(3): log
define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }
	@mkdir -p $(dir $(3))
	@echo "Running $(2)"
	@bash -o pipefail -c '$(1) $(PNR) $(PNR_FLAGS) $(2) 2>&1 | tee $(3)'
endef

.PHONY: lane-place top-place pictures check-floorplan check-floorplan-bad check-floorplan-spares-bad FORCE

FORCE:

# Record the content of a stage's inputs
# A stage depends on this stamp, which changes only when a hash does, so the
# stage reruns when an input changes and not when it is only rewritten.
define stage_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Lane stages
LANE_PLACE_COMMON := $(KIT_VIEWS) flow/frx_lane/settings.tcl $(LANE_SDC)

$(LANE_BUILD)/1_floorplan.inputs: FORCE $(LANE_NETLIST)
	$(call stage_inputs,$(LANE_NETLIST) $(LANE_PLACE_COMMON) flow/frx_lane/floorplan.tcl flow/handoff/release_1_1_pins.csv)

$(LANE_BUILD)/1_floorplan.odb: $(LANE_BUILD)/1_floorplan.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/floorplan.tcl,$(LANE_BUILD)/logs/1_floorplan.log)

$(LANE_BUILD)/2_scan.inputs: FORCE | $(LANE_BUILD)/1_floorplan.odb
	$(call stage_inputs,$(LANE_BUILD)/1_floorplan.odb $(LANE_PLACE_COMMON) flow/scan.tcl flow/frx_lane/scan_replace.tcl)

$(LANE_BUILD)/2_scan.odb: $(LANE_BUILD)/2_scan.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/scan_replace.tcl,$(LANE_BUILD)/logs/2_scan.log)

$(LANE_BUILD)/3_pdn.inputs: FORCE | $(LANE_BUILD)/2_scan.odb
	$(call stage_inputs,$(LANE_BUILD)/2_scan.odb $(LANE_PLACE_COMMON) flow/frx_lane/pdn.tcl)

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/3_pdn.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/pdn.tcl,$(LANE_BUILD)/logs/3_pdn.log)

$(LANE_BUILD)/4_place.inputs: FORCE | $(LANE_BUILD)/3_pdn.odb
	$(call stage_inputs,$(LANE_BUILD)/3_pdn.odb $(LANE_PLACE_COMMON) $(SPARE_FLOW) flow/frx_lane/place.tcl)

$(LANE_BUILD)/4_place.odb: $(LANE_BUILD)/4_place.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/place.tcl,$(LANE_BUILD)/logs/4_place.log)

$(LANE_BUILD)/5_stitch.inputs: FORCE | $(LANE_BUILD)/4_place.odb
	$(call stage_inputs,$(LANE_BUILD)/4_place.odb $(LANE_PLACE_COMMON) flow/scan.tcl flow/frx_lane/scan_stitch.tcl)

$(LANE_BUILD)/5_stitch.odb: $(LANE_BUILD)/5_stitch.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/scan_stitch.tcl,$(LANE_BUILD)/logs/5_stitch.log)

# The abstract leaves out the SDC's input drivers, which would count twice at the top.
$(LANE_BUILD)/abstract.inputs: FORCE | $(LANE_BUILD)/5_stitch.odb
	$(call stage_inputs,$(LANE_BUILD)/5_stitch.odb $(LANE_PLACE_COMMON) flow/frx_lane/abstract.tcl)

$(LANE_BUILD)/frx_lane.lef: $(LANE_BUILD)/abstract.inputs
	$(call run_stage,SDC_NO_DRIVERS=1 $(LANE_ENV),flow/frx_lane/abstract.tcl,$(LANE_BUILD)/logs/6_abstract.log)

lane-place: $(LANE_BUILD)/5_stitch.odb $(LANE_BUILD)/frx_lane.lef
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan-lane

# Top stages
# The top is placed against the lane's placed abstract and slow view.
TOP_LANE_VIEWS := $(LANE_BUILD)/frx_lane.lef
TOP_PLACE_COMMON := $(KIT_VIEWS) flow/frx_top/settings.tcl $(TOP_SDC) $(TOP_LANE_VIEWS) $(LANE_BUILD)/frx_lane_slow.lib

$(TOP_BUILD)/1_floorplan.inputs: FORCE $(TOP_NETLIST) | $(TOP_LANE_VIEWS)
	$(call stage_inputs,$(TOP_NETLIST) $(TOP_PLACE_COMMON) flow/frx_top/floorplan.tcl flow/handoff/release_1_1_pins.csv)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.inputs
	$(call run_stage,$(TOP_ENV),flow/frx_top/floorplan.tcl,$(TOP_BUILD)/logs/1_floorplan.log)

$(TOP_BUILD)/2_scan.inputs: FORCE | $(TOP_BUILD)/1_floorplan.odb
	$(call stage_inputs,$(TOP_BUILD)/1_floorplan.odb $(TOP_PLACE_COMMON) flow/scan.tcl flow/frx_top/scan_replace.tcl)

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.inputs
	$(call run_stage,$(TOP_ENV),flow/frx_top/scan_replace.tcl,$(TOP_BUILD)/logs/2_scan.log)

$(TOP_BUILD)/3_pdn.inputs: FORCE | $(TOP_BUILD)/2_scan.odb
	$(call stage_inputs,$(TOP_BUILD)/2_scan.odb $(TOP_PLACE_COMMON) flow/frx_top/pdn.tcl)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.inputs
	$(call run_stage,$(TOP_ENV),flow/frx_top/pdn.tcl,$(TOP_BUILD)/logs/3_pdn.log)

$(TOP_BUILD)/4_place.inputs: FORCE | $(TOP_BUILD)/3_pdn.odb
	$(call stage_inputs,$(TOP_BUILD)/3_pdn.odb $(TOP_PLACE_COMMON) $(SPARE_FLOW) flow/frx_top/place.tcl flow/frx_top/egress_ready.tcl flow/frx_top/lane_scan.tcl)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.inputs
	$(call run_stage,$(TOP_ENV),flow/frx_top/place.tcl,$(TOP_BUILD)/logs/4_place.log)

$(TOP_BUILD)/5_stitch.inputs: FORCE | $(TOP_BUILD)/4_place.odb
	$(call stage_inputs,$(TOP_BUILD)/4_place.odb $(TOP_PLACE_COMMON) flow/scan.tcl flow/frx_top/scan_stitch.tcl)

$(TOP_BUILD)/5_stitch.odb: $(TOP_BUILD)/5_stitch.inputs
	$(call run_stage,$(TOP_ENV),flow/frx_top/scan_stitch.tcl,$(TOP_BUILD)/logs/5_stitch.log)

top-place: $(TOP_BUILD)/5_stitch.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan-top

# Stages from the clock tree on, unless this file was read from there
ifeq ($(filter %backend.mk,$(MAKEFILE_LIST)),)
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
endif

# Pictures
$(FLOW_BUILD)/%/placed.png: $(FLOW_BUILD)/%/5_stitch.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/$*/5_stitch.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	EXTRA_LEFS="$(if $(filter frx_top,$*),$(TOP_LANE_VIEWS))" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_splash flow/picture.tcl

pictures: $(LANE_BUILD)/placed.png $(if $(wildcard $(TOP_BUILD)/5_stitch.def),$(TOP_BUILD)/placed.png)

# Floorplan and scan check
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

.PHONY: check-floorplan-lane check-floorplan-top
check-floorplan-lane: $(LANE_BUILD)/5_stitch.odb
	CHECK_DESIGN=frx_lane CHECK_DEF=$(LANE_BUILD)/5_stitch.def CHECK_START_DEF=$(LANE_BUILD)/2_scan.def CHECK_SETTINGS=flow/frx_lane/settings.tcl $(CHECK_FLOORPLAN)

check-floorplan-top: $(TOP_BUILD)/5_stitch.odb
	CHECK_DESIGN=frx_top CHECK_DEF=$(TOP_BUILD)/5_stitch.def CHECK_START_DEF=$(TOP_BUILD)/2_scan.def CHECK_SETTINGS=flow/frx_top/settings.tcl \
	CHECK_LEFS="$(TOP_LANE_VIEWS)" $(CHECK_FLOORPLAN)

check-floorplan: check-floorplan-lane $(if $(wildcard $(TOP_BUILD)/5_stitch.def),check-floorplan-top)

# The bad case must fail, and for the planted faults only.
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@if CHECK_DESIGN=frx_lane CHECK_DEF=tests/cases/floorplan_bad_lane.def \
	    CHECK_SETTINGS=tests/cases/floorplan_bad_lane_settings.tcl \
	    $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; then \
	    cat $(FLOW_BUILD)/check_floorplan_bad.log; echo "FAIL: the bad floorplan passed the check"; exit 1; fi
	@cat $(FLOW_BUILD)/check_floorplan_bad.log
	@for fault in $$(cat tests/cases/floorplan_bad_lane.expect); do \
	    grep -q "^FAIL $$fault" $(FLOW_BUILD)/check_floorplan_bad.log || { echo "FAIL: fault $$fault not reported"; exit 1; }; done
	@echo "PASS: the bad floorplan failed for each planted fault"

# The placed lane less the spare cluster whose loss leaves a register farthest
# out must fail the spare items of the expect file, which pass on the lane itself.
SPARES_BAD := $(FLOW_BUILD)/spares_bad
LANE_CHECK_ENV := CHECK_DESIGN=frx_lane CHECK_START_DEF=$(LANE_BUILD)/2_scan.def CHECK_SETTINGS=flow/frx_lane/settings.tcl

check-floorplan-spares-bad: $(LANE_BUILD)/5_stitch.odb
	@mkdir -p $(SPARES_BAD)
	@echo "check-floorplan-spares-bad: dropping one spare cluster from $(LANE_BUILD)/5_stitch.def"
	@CHECK_DEF=$(LANE_BUILD)/5_stitch.def CHECK_SETTINGS=flow/frx_lane/settings.tcl CUT_DEF=$(SPARES_BAD)/5_stitch.def \
	    $(OPENROAD) -exit -no_splash scripts/drop_spare_cluster.tcl > $(SPARES_BAD)/drop.log 2>&1 \
	    || { grep -v '^\[INFO' $(SPARES_BAD)/drop.log; echo "FAIL: no layout to check"; exit 1; }
	@grep -v '^\[INFO' $(SPARES_BAD)/drop.log
	@$(LANE_CHECK_ENV) CHECK_DEF=$(LANE_BUILD)/5_stitch.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/placed.log 2>&1 || true
	@if $(LANE_CHECK_ENV) CHECK_DEF=$(SPARES_BAD)/5_stitch.def $(CHECK_FLOORPLAN) > $(SPARES_BAD)/check.log 2>&1; then \
	    grep -v '^\[INFO' $(SPARES_BAD)/check.log; echo "FAIL: the lane without a spare cluster passed the check"; exit 1; fi
	@grep -v '^\[INFO' $(SPARES_BAD)/check.log
	@for item in $$(cat tests/cases/floorplan_spares_bad_lane.expect); do \
	    grep -q "^FAIL $$item:" $(SPARES_BAD)/check.log || { echo "FAIL: $$item not reported"; exit 1; }; \
	    grep -q "^PASS $$item:" $(SPARES_BAD)/placed.log || { echo "FAIL: $$item does not pass on the placed lane"; exit 1; }; done
	@for item in $$(sed -n 's/^FAIL \(spare_[a-z_]*\):.*/\1/p' $(SPARES_BAD)/check.log); do \
	    grep -qx "$$item" tests/cases/floorplan_spares_bad_lane.expect || { echo "FAIL: $$item failed unexpectedly"; exit 1; }; done
	@echo "PASS: the lane without a spare cluster failed for the expected items"
