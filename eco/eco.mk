# ECO 1: sticky drop flag in STATUS, made on the released top layout
#
# The release's RTL and bench stay as they are. The ECO's patches apply to
# copies under build/eco1, which its design description and sign-off read.

ECO1 := $(BUILD)/eco1
ECO1_RTL_PATCH := eco/frx_top_eco1_rtl.patch
ECO1_BENCH_PATCH := eco/frx_top_eco1_bench.patch
ECO1_DESIGN := eco/frx_top_eco1.json

ECO1_TOP_RTL := $(call json_words,$(ECO1_DESIGN),d['files'])
ECO1_BENCH_FILES := $(call json_words,$(ECO1_DESIGN),d['bench']['files'])
ECO1_BENCH_TESTS := $(BENCH_TESTS)

.PHONY: eco1-sources eco1-bench

# Patched copies of the RTL and the bench
$(ECO1)/sources.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) $(ECO1_RTL_PATCH) $(ECO1_BENCH_PATCH))

$(ECO1)/sources.done: $(ECO1)/sources.inputs
	@echo "eco1: patching copies of rtl/ and tb/"
	@rm -rf $(ECO1)/rtl $(ECO1)/tb
	@mkdir -p $(ECO1)
	@cp -r rtl tb $(ECO1)/
	patch -p1 -d $(ECO1) --no-backup-if-mismatch --quiet < $(ECO1_RTL_PATCH)
	patch -p1 -d $(ECO1) --no-backup-if-mismatch --quiet < $(ECO1_BENCH_PATCH)
	@touch $@

eco1-sources: $(ECO1)/sources.done

# Every bench run on the patched RTL
ECO1_BENCH := $(ECO1)/bench

eco1-bench: $(addprefix $(ECO1_BENCH)/,$(addsuffix .pass,$(ECO1_BENCH_TESTS) $(MAKE_ONLY_TESTS))) \
	$(addprefix $(ECO1_BENCH)/random_start_,$(addsuffix .pass,$(RANDOM_START_SEEDS)))

$(ECO1_BENCH)/files.f: $(ECO1)/sources.done
	@mkdir -p $(@D)
	@printf '%s\n' -I$(ECO1)/tb $(SRAM_MODELS) $(ECO1_TOP_RTL) $(ECO1_BENCH_FILES) > $@

$(ECO1_BENCH)/%.pass: $(ECO1_BENCH)/files.f
	@echo "eco1 bench: $* (seed $(BENCH_SEED))"
	@$(call simulate,$(BENCH_TOP),$<,$*,$(BENCH_SEED),$(ECO1_BENCH)/$*.log)
	@touch $@

$(ECO1_BENCH)/random_start_%.pass: $(ECO1_BENCH)/files.f
	@echo "eco1 bench: reset_alone from a random start state (seed $*)"
	@$(call simulate_random,$(BENCH_TOP),$<,reset_alone,$*,$(ECO1_BENCH)/random_start_$*.log,$(DESIGN_TOP))
	@touch $@

# Synthesis of the patched RTL, with the lane as a black box as in the release
ECO1_SYNTH := $(ECO1)/synth

$(ECO1_SYNTH)/frx_top.inputs: $(ECO1)/sources.done FORCE
	$(call content_stamp,$(ECO1_TOP_RTL) constraints/frx_top.sdc tools/synth.tcl tools/tools.mk)

$(ECO1_SYNTH)/frx_top.v: $(ECO1_SYNTH)/frx_top.inputs
	@echo "eco1 synth: frx_top with frx_lane as a black box"
	@rm -rf $(ECO1_SYNTH)/frx_top.stages
	$(call synthesize,frx_top,constraints/frx_top.sdc,$@,$(ECO1_SYNTH)/frx_top.stages,frx_lane,$(ECO1_TOP_RTL),$(ECO1_SYNTH)/frx_top.log)

# The functional patch: what the new netlist computes that the routed release does not
ECO1_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO1_PATCH_LEFS := $(foreach memory,$(TOP_MEMORIES),$(ECO1_KIT)/sg13g2_sram/lef/$(memory).lef) $(LANE_BUILD)/views/frx_lane.lef

$(ECO1)/patch.inputs: FORCE | $(ECO1_SYNTH)/frx_top.v $(TOP_BUILD)/9_eco.odb
	$(call content_stamp,$(ECO1_SYNTH)/frx_top.v $(TOP_BUILD)/9_eco.v $(ECO1_PATCH_LEFS) eco/patch_cones.py scripts/scan_shift/liberty.py scripts/scan_shift/prepare.py)

$(ECO1)/patch.tcl: $(ECO1)/patch.inputs
	@echo "eco1 patch: $(ECO1_SYNTH)/frx_top.v against $(TOP_BUILD)/9_eco.v"
	python3 eco/patch_cones.py --liberty $(ECO1_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(addprefix --lef ,$(ECO1_PATCH_LEFS)) --layout $(TOP_BUILD)/9_eco.v --synth $(ECO1_SYNTH)/frx_top.v \
	    --hold scan_en=0 --inserted scan_out --prefix eco1 \
	    --tcl $@ --report $(ECO1)/patch.txt

# The patch on the routed release top, then the release's setup and hold ECO
# The patched database takes the name of the release's routed start, so the
# setup and hold ECO, the GDS merge and the own checks run on it unchanged.
ECO1_TOP := $(ECO1)/flow/frx_top
ECO1_ENV := EXTRACTOR="$(EXTRACTOR)" DESIGN=frx_top BUILD_DIR=$(ECO1_TOP) NETLIST=$(ECO1_SYNTH)/frx_top.v SDC=$(TOP_SDC) \
	PARTITION_DIR=$(TOP_PARTITIONS) ECO_START=$(TOP_BUILD)/9_eco.odb ECO_PATCH=$(ECO1)/patch.tcl

.PHONY: eco1-patch eco1-layout

$(ECO1_TOP)/8_final.inputs: FORCE | $(ECO1)/patch.tcl $(TOP_BUILD)/9_eco.odb
	$(call stage_inputs,$(ECO1)/patch.tcl $(TOP_BUILD)/9_eco.odb $(TOP_STAGE_COMMON) eco/frx_top_eco1.tcl flow/scan.tcl)

$(ECO1_TOP)/8_final.odb: $(ECO1_TOP)/8_final.inputs
	$(call run_stage,$(ECO1_ENV),eco/frx_top_eco1.tcl,$(ECO1_TOP)/logs/8_eco1_patch.log)

$(ECO1_TOP)/9_eco.inputs: FORCE | $(ECO1_TOP)/8_final.odb
	$(call stage_inputs,$(ECO1_TOP)/8_final.odb $(TOP_STAGE_COMMON) flow/eco.tcl)

$(ECO1_TOP)/9_eco.odb: $(ECO1_TOP)/9_eco.inputs
	$(call run_stage,$(ECO1_ENV),flow/eco.tcl,$(ECO1_TOP)/logs/9_eco.log)

$(ECO1_TOP)/final.def: $(ECO1_TOP)/9_eco.odb
	cp $(ECO1_TOP)/9_eco.def $@

$(ECO1_TOP)/9_gds.inputs: FORCE | $(ECO1_TOP)/final.def $(LANE_BUILD)/final.gds
	$(call stage_inputs,$(ECO1_TOP)/final.def $(LANE_BUILD)/final.gds $(LANE_BUILD)/views/frx_lane.lef flow/gds.py flow/frx_top/gds.py)

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/9_gds.inputs
	@echo "Running flow/frx_top/gds.py"
	@bash -o pipefail -c 'DESIGN=frx_top MEMORY_MASTERS="$(TOP_MEMORIES)" \
	    BLOCK_LEFS="$(LANE_BUILD)/views/frx_lane.lef" BLOCK_GDS="$(LANE_BUILD)/final.gds" \
	    $(PYTHON_KLAYOUT) flow/frx_top/gds.py $(ECO1_TOP)/final.def $@ 2>&1 | tee $(ECO1_TOP)/logs/9_gds.log'

eco1-patch: $(ECO1_TOP)/8_final.odb
eco1-layout: $(ECO1_TOP)/final.gds

# The project's own checks on the ECO's top, with the release lane
ECO1_CHECKS := $(BUILD)/checks-eco1

.PHONY: eco1-own-checks
eco1-own-checks: $(ECO1_TOP)/final.gds
	$(MAKE) --no-print-directory own-checks CHECKS_BUILD=$(ECO1_CHECKS) CHECKS_TOP_DIR=$(ECO1_TOP) \
	    CHECKS_TOP_RTL="$(ECO1_TOP_RTL)"
