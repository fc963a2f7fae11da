# Functional ECO on the routed top
#
# A change after release keeps rtl/, tb/ and the flow as they are, so that
# make rebuilds the released database. The change stands as patches to
# copies of rtl/ and tb/ under build/ECO_NAME, with its own sign-off
# configuration. Name the change on the command line:
#
#   make eco-layout ECO_NAME=eco3
#
# which reads eco/ECO_NAME_rtl.patch and eco/ECO_NAME_bench.patch. The change
# named eco_trial is the stage's own test, and its patches stand in
# tests/cases.

ECO_TRIAL := eco_trial
ECO_NAME ?= $(RELEASE_ECO)
ECO := $(BUILD)/$(ECO_NAME)
ECO_PATCH_DIR ?= $(if $(filter $(ECO_TRIAL),$(ECO_NAME)),tests/cases,eco)
ECO_RTL_PATCH := $(ECO_PATCH_DIR)/$(ECO_NAME)_rtl.patch
ECO_BENCH_PATCH := $(ECO_PATCH_DIR)/$(ECO_NAME)_bench.patch
ECO_TOP_RTL := $(addprefix $(ECO)/,$(TOP_RTL))
ECO_BENCH_FILES := $(addprefix $(ECO)/,$(BENCH_FILES))

.PHONY: eco-name eco-sources eco-bench eco-patch eco-layout eco-own-checks

eco-name:
	@test -n "$(ECO_NAME)" || { echo "eco: name the change, as in make eco-layout ECO_NAME=eco3"; exit 1; }
	@test -f $(ECO_RTL_PATCH) || { echo "eco: $(ECO_RTL_PATCH) is missing"; exit 1; }

# Patched copies of the RTL and the bench
$(ECO)/sources.inputs: FORCE | eco-name
	$(call content_stamp,$(TOP_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)))

$(ECO)/sources.done: $(ECO)/sources.inputs
	@echo "$(ECO_NAME): patching copies of rtl/ and tb/"
	@rm -rf $(ECO)/rtl $(ECO)/tb
	@mkdir -p $(ECO)
	@cp -r rtl tb $(ECO)/
	patch -p1 -d $(ECO) --no-backup-if-mismatch --quiet < $(ECO_RTL_PATCH)
	if [ -f $(ECO_BENCH_PATCH) ]; then patch -p1 -d $(ECO) --no-backup-if-mismatch --quiet < $(ECO_BENCH_PATCH); fi
	@touch $@

eco-sources: $(ECO)/sources.done

# Every bench run on the patched RTL
ECO_BENCH := $(ECO)/bench

eco-bench: $(addprefix $(ECO_BENCH)/,$(addsuffix .pass,$(BENCH_TESTS) $(MAKE_ONLY_TESTS))) \
	$(addprefix $(ECO_BENCH)/random_start_,$(addsuffix .pass,$(RANDOM_START_SEEDS)))

$(ECO_BENCH)/files.f: $(ECO)/sources.done
	@mkdir -p $(@D)
	@printf '%s\n' -I$(ECO)/tb $(SRAM_MODELS) $(ECO_TOP_RTL) $(ECO_BENCH_FILES) > $@

$(ECO_BENCH)/%.pass: $(ECO_BENCH)/files.f
	@echo "$(ECO_NAME) bench: $* (seed $(BENCH_SEED))"
	@$(call simulate,$(BENCH_TOP),$<,$*,$(BENCH_SEED),$(ECO_BENCH)/$*.log)
	@touch $@

$(ECO_BENCH)/random_start_%.pass: $(ECO_BENCH)/files.f
	@echo "$(ECO_NAME) bench: reset_alone from a random start state (seed $*)"
	@$(call simulate_random,$(BENCH_TOP),$<,reset_alone,$*,$(ECO_BENCH)/random_start_$*.log,$(DESIGN_TOP))
	@touch $@

# Synthesis of the patched RTL, with the lane as a black box as at release
ECO_SYNTH := $(ECO)/synth

$(ECO_SYNTH)/frx_top.inputs: $(ECO)/sources.done FORCE
	$(call content_stamp,$(ECO_TOP_RTL) constraints/frx_top.sdc tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/frx_top.v: $(ECO_SYNTH)/frx_top.inputs
	@echo "$(ECO_NAME) synth: frx_top with frx_lane as a black box"
	@rm -rf $(ECO_SYNTH)/frx_top.stages
	$(call synthesize,frx_top,constraints/frx_top.sdc,$@,$(ECO_SYNTH)/frx_top.stages,frx_lane,$(ECO_TOP_RTL),$(ECO_SYNTH)/frx_top.log)

# How the change is made
# metal: on the released spares alone, with no cell placed, moved or added
# place: new cells placed in free sites, then the flow's setup and hold ECO
ECO_STAGE ?= metal
ECO_POOL := top_spare
ECO_PATCH_FLAGS := $(if $(filter metal,$(ECO_STAGE)),--pool $(ECO_POOL) --rectify,--spares $(ECO_POOL))

# Longest wire of one spare stage in microns, and the router's threads
ECO_STAGE_REACH ?= 400
ECO_THREADS ?= 4

# The functional patch: what the new netlist computes that the routed top does not
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_PATCH_LEFS := $(foreach memory,$(TOP_MEMORIES),$(ECO_KIT)/sg13g2_sram/lef/$(memory).lef) $(LANE_BUILD)/views/frx_lane.lef

# Settings of the change, rewritten only when they differ
$(ECO)/settings.txt: FORCE | eco-name
	@mkdir -p $(@D)
	@echo "stage $(ECO_STAGE) flags $(ECO_PATCH_FLAGS) reach $(ECO_STAGE_REACH)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO)/patch.inputs: FORCE | $(ECO)/settings.txt $(ECO_SYNTH)/frx_top.v $(TOP_BUILD)/9_eco.odb
	$(call content_stamp,$(ECO)/settings.txt $(ECO_SYNTH)/frx_top.v $(TOP_BUILD)/9_eco.v $(ECO_PATCH_LEFS) eco/patch_cones.py scripts/scan_shift/liberty.py scripts/scan_shift/prepare.py)

$(ECO)/patch.tcl: $(ECO)/patch.inputs
	@echo "$(ECO_NAME) patch: $(ECO_SYNTH)/frx_top.v against $(TOP_BUILD)/9_eco.v"
	python3 eco/patch_cones.py --liberty $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(addprefix --lef ,$(ECO_PATCH_LEFS)) --layout $(TOP_BUILD)/9_eco.v --synth $(ECO_SYNTH)/frx_top.v \
	    --hold scan_en=0 --inserted scan_out --prefix $(ECO_NAME) $(ECO_PATCH_FLAGS) \
	    --tcl $@ --report $(ECO)/patch.txt

# The patch on the routed top, then the flow's setup and hold ECO
# The patched database takes the name of the routed start, so the setup and
# hold ECO, the GDS merge and the own checks run on it unchanged.
ECO_TOP := $(ECO)/flow/frx_top
ECO_ENV := EXTRACTOR="$(EXTRACTOR)" DESIGN=frx_top BUILD_DIR=$(ECO_TOP) NETLIST=$(ECO_SYNTH)/frx_top.v SDC=$(TOP_SDC) \
	PARTITION_DIR=$(TOP_PARTITIONS) ECO_START=$(TOP_BUILD)/9_eco.odb ECO_PATCH=$(ECO)/patch.tcl ECO_NAME=$(ECO_NAME)

ifeq ($(ECO_STAGE),metal)

# Spares rewired and their nets routed again on the released top
$(ECO_TOP)/9_eco.inputs: FORCE | $(ECO)/patch.tcl $(TOP_BUILD)/9_eco.odb
	$(call stage_inputs,$(ECO)/settings.txt $(ECO)/patch.tcl $(TOP_BUILD)/9_eco.odb $(TOP_STAGE_COMMON) eco/metal_stage.tcl flow/scan.tcl)

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/9_eco.inputs
	$(call run_stage,$(ECO_ENV) ECO_STAGE_REACH=$(ECO_STAGE_REACH) ECO_THREADS=$(ECO_THREADS),eco/metal_stage.tcl,$(ECO_TOP)/logs/9_metal.log)

eco-patch: $(ECO_TOP)/9_eco.odb

else

$(ECO_TOP)/8_final.inputs: FORCE | $(ECO)/patch.tcl $(TOP_BUILD)/9_eco.odb
	$(call stage_inputs,$(ECO)/patch.tcl $(TOP_BUILD)/9_eco.odb $(TOP_STAGE_COMMON) eco/patch_stage.tcl flow/scan.tcl)

$(ECO_TOP)/8_final.odb: $(ECO_TOP)/8_final.inputs
	$(call run_stage,$(ECO_ENV),eco/patch_stage.tcl,$(ECO_TOP)/logs/8_patch.log)

$(ECO_TOP)/9_eco.inputs: FORCE | $(ECO_TOP)/8_final.odb
	$(call stage_inputs,$(ECO_TOP)/8_final.odb $(TOP_STAGE_COMMON) flow/eco.tcl)

$(ECO_TOP)/9_eco.odb: $(ECO_TOP)/9_eco.inputs
	$(call run_stage,$(ECO_ENV),flow/eco.tcl,$(ECO_TOP)/logs/9_eco.log)

eco-patch: $(ECO_TOP)/8_final.odb

endif

$(ECO_TOP)/final.def: $(ECO_TOP)/9_eco.odb
	cp $(ECO_TOP)/9_eco.def $@

$(ECO_TOP)/9_gds.inputs: FORCE | $(ECO_TOP)/final.def $(LANE_BUILD)/final.gds
	$(call stage_inputs,$(ECO_TOP)/final.def $(LANE_BUILD)/final.gds $(LANE_BUILD)/views/frx_lane.lef flow/gds.py flow/frx_top/gds.py)

$(ECO_TOP)/final.gds: $(ECO_TOP)/9_gds.inputs
	@echo "Running flow/frx_top/gds.py"
	@bash -o pipefail -c 'DESIGN=frx_top MEMORY_MASTERS="$(TOP_MEMORIES)" \
	    BLOCK_LEFS="$(LANE_BUILD)/views/frx_lane.lef" BLOCK_GDS="$(LANE_BUILD)/final.gds" \
	    $(PYTHON_KLAYOUT) flow/frx_top/gds.py $(ECO_TOP)/final.def $@ 2>&1 | tee $(ECO_TOP)/logs/9_gds.log'

eco-layout: $(ECO_TOP)/final.gds

# The project's own checks on the ECO's top, with the released lane
eco-own-checks: $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(BUILD)/checks-$(ECO_NAME) CHECKS_TOP_DIR=$(ECO_TOP) \
	    CHECKS_TOP_RTL="$(ECO_TOP_RTL)" TOP_START_DEF=$(TOP_BUILD)/2_scan.def

# The patch finder and the metal stage, each seen to stop on a bad input
# Both take the trial change unless another is named. Without the pool the
# finder takes the spare flops for registers gone from the new netlist. With
# a reach of 50 um no spare stage is near enough to carry the change's long
# nets, and the stage stops before it routes.
ECO_BAD := $(BUILD)/$(ECO_NAME)-bad

.PHONY: eco-checks-bad eco-checks-bad-run

eco-checks-bad:
	@$(MAKE) --no-print-directory eco-checks-bad-run ECO_NAME=$(or $(ECO_NAME),$(ECO_TRIAL))

eco-checks-bad-run: $(ECO)/patch.tcl
	@mkdir -p $(ECO_BAD)
	@echo "$(ECO_NAME) bad: patch finder without the spare pool"
	@if python3 eco/patch_cones.py --liberty $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(addprefix --lef ,$(ECO_PATCH_LEFS)) --layout $(TOP_BUILD)/9_eco.v --synth $(ECO_SYNTH)/frx_top.v \
	    --hold scan_en=0 --inserted scan_out --prefix $(ECO_NAME) \
	    --tcl $(ECO_BAD)/patch.tcl --report $(ECO_BAD)/patch.txt > $(ECO_BAD)/patch.log 2>&1; then \
	    echo "FAIL: the patch finder passed with the spares in the comparison"; exit 1; fi
	@grep "registers of the layout are gone" $(ECO_BAD)/patch.log
	@echo "$(ECO_NAME) bad: metal stage with a reach of 50 um"
	@rm -f $(ECO_BAD)/flow/frx_top/9_eco.odb $(ECO_BAD)/flow/frx_top/logs/9_metal.log
	@if $(MAKE) --no-print-directory $(ECO_BAD)/flow/frx_top/9_eco.odb > $(ECO_BAD)/stage.log 2>&1; then \
	    echo "FAIL: the metal stage passed with a reach of 50 um"; exit 1; fi
	@test -f $(ECO_BAD)/flow/frx_top/logs/9_metal.log || { echo "FAIL: the metal stage did not run, see $(ECO_BAD)/stage.log"; exit 1; }
	@grep "no unused repeater spare within" $(ECO_BAD)/flow/frx_top/logs/9_metal.log
	@echo "$(ECO_NAME) bad: both stopped as they should"

$(ECO_BAD)/flow/frx_top/9_eco.odb: $(ECO)/patch.tcl
	$(call run_stage,$(subst BUILD_DIR=$(ECO_TOP),BUILD_DIR=$(ECO_BAD)/flow/frx_top,$(ECO_ENV)) ECO_STAGE_REACH=50 ECO_THREADS=$(ECO_THREADS),eco/metal_stage.tcl,$(ECO_BAD)/flow/frx_top/logs/9_metal.log)
