# Project checks beyond sign-off

CHECKS_BUILD    ?= build/checks
CHECKS_LANE_DIR ?= build/flow/frx_lane
CHECKS_TOP_DIR  ?= build/flow/frx_top
CHECKS_TIMER    ?= $(PNR) $(PNR_FLAGS)
CHECKS_OPENROAD ?= openroad -no_splash -threads 4 -exit
CHECKS_PYTHON   ?= python3
CHECKS_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECKS_MODES    ?= func shift

CHECKS_KIT       := $(PDK_ROOT)/ihp-sg13g2
CHECKS_LAYER_MAP := $(CHECKS_KIT)/libs.tech/klayout/tech/sg13g2.map
CHECKS_LIBERTY   := $(CHECKS_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

LANE_FINAL_NETLIST ?= $(CHECKS_LANE_DIR)/9_eco.v
LANE_FINAL_DEF     ?= $(CHECKS_LANE_DIR)/9_eco.def
LANE_FINAL_GDS     ?= $(CHECKS_LANE_DIR)/final.gds
LANE_FINAL_LEF     ?= $(CHECKS_LANE_DIR)/views/frx_lane.lef
TOP_FINAL_NETLIST  ?= $(CHECKS_TOP_DIR)/9_eco.v
TOP_FINAL_DEF      ?= $(CHECKS_TOP_DIR)/9_eco.def
TOP_FINAL_GDS      ?= $(CHECKS_TOP_DIR)/final.gds

# The scan-replaced floorplans give the starting utilization. A change in
# metal alone keeps its release's, so an ECO's top names the release's here.
LANE_START_DEF ?= $(CHECKS_LANE_DIR)/2_scan.def
TOP_START_DEF  ?= $(CHECKS_TOP_DIR)/2_scan.def

# Sources of the RTL checks, from the design descriptions
checks_json = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
CHECKS_TOP_RTL  := $(call checks_json,design.json)
CHECKS_LANE_RTL := $(call checks_json,designs/frx_lane.json)
CHECKS_MEMORY_MODELS := tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.v

CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-bad check-parasitics views-vs-flat flat-timing clock-tree gray-report tm2-spacing scan-shift xcheck floorplan
.PHONY: read-capture
.PHONY: flat-timing-bad clock-tree-bad gray-report-bad tm2-spacing-bad scan-shift-bad xcheck-bad floorplan-bad read-capture-bad

# Run a check into its log, keeping its status
# $(1): environment and command, $(2): log
define checks_run
	@mkdir -p $(dir $(2))
	@echo "Running $(notdir $(2:.log=))"
	@rm -f $(2).status; ( set +e; $(1); echo $$? > $(2).status ) 2>&1 | tee $(2); \
	status=$$(cat $(2).status 2>/dev/null || echo 1); \
	if [ "$$status" != 0 ]; then echo "$(notdir $(2:.log=)) failed, see $(2)"; exit 1; fi; \
	grep -q '^RESULT PASS' $(2) || { echo "$(notdir $(2:.log=)) gave no result, see $(2)"; exit 1; }
endef

# Run a check on a bad input, which must fail with every line of its expect file
# $(1): environment and command, $(2): log, $(3): expect file
define checks_run_bad
	@mkdir -p $(dir $(2))
	@echo "Running $(notdir $(2:.log=)) on $(3:.expect=)"
	@rm -f $(2).status; ( set +e; $(1); echo $$? > $(2).status ) 2>&1 | tee $(2); \
	status=$$(cat $(2).status 2>/dev/null || echo missing); \
	if [ "$$status" = missing ]; then echo "FAIL: the check left no exit status"; exit 1; fi; \
	if [ "$$status" = 0 ]; then echo "FAIL: the bad input passed, see $(2)"; exit 1; fi; \
	while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $(2) || { echo "FAIL: '$$expected' was not reported, see $(2)"; exit 1; }; \
	done < $(3); \
	echo "PASS: the bad input failed for each planted fault"
endef

# Parasitics of each level at both corners
$(CHECKS_BUILD)/frx_lane.spef.done: $(LANE_FINAL_DEF) scripts/extract_corners.tcl
	$(call checks_run,EXTRACT_DEF=$(LANE_FINAL_DEF) EXTRACT_PREFIX=$(CHECKS_BUILD)/frx_lane \
	    $(CHECKS_OPENROAD) scripts/extract_corners.tcl && echo "RESULT PASS",$(CHECKS_BUILD)/extract_frx_lane.log)
	@touch $@

$(CHECKS_BUILD)/frx_top.spef.done: $(TOP_FINAL_DEF) $(LANE_FINAL_LEF) scripts/extract_corners.tcl
	$(call checks_run,EXTRACT_DEF=$(TOP_FINAL_DEF) EXTRACT_LEFS=$(LANE_FINAL_LEF) EXTRACT_PREFIX=$(CHECKS_BUILD)/frx_top \
	    $(CHECKS_OPENROAD) scripts/extract_corners.tcl && echo "RESULT PASS",$(CHECKS_BUILD)/extract_frx_top.log)
	@touch $@

check-parasitics: $(CHECKS_BUILD)/frx_lane.spef.done $(CHECKS_BUILD)/frx_top.spef.done

# The flat design: the top's netlist with the lane's netlist in every lane instance
CHECKS_FLAT_TOP = CHECK_DESIGN=frx_top CHECK_NETLISTS="$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)" \
	CHECK_SPEF=$(CHECKS_BUILD)/frx_top CHECK_LANE_SPEF=$(CHECKS_BUILD)/frx_lane CHECK_SDC=constraints/frx_top.sdc \
	CHECK_REPORT_DIR=$(CHECKS_BUILD)/reports CHECK_GRAY_REPORT=$(CHECKS_BUILD)/gray_report.txt

# The lane alone, for the bad inputs
CHECKS_LANE_ALONE = CHECK_DESIGN=frx_lane CHECK_NETLISTS="$(LANE_FINAL_NETLIST)" CHECK_SPEF=$(CHECKS_BUILD)/frx_lane \
	CHECK_REPORT_DIR=$(CHECKS_BUILD)/bad CHECK_GRAY_REPORT=$(CHECKS_BUILD)/bad/gray_report.txt

# Timing runs in the layout tool, which sums the parasitics of several
# instances where a plain read in sta keeps only the last file.
checks_timer = @test -n "$(strip $(CHECKS_TIMER))" || { echo "FAIL setup: PNR is not set, so there is no timer: include tools/tools.mk"; exit 1; }

# Flat timing in every mode
flat-timing: check-parasitics
	@failed=0; for mode in $(CHECKS_MODES); do \
	    $(CHECKS_MAKE) flat-timing-$$mode || failed=1; done; \
	exit $$failed

flat-timing-%: check-parasitics
	$(checks_timer)
	$(call checks_run,SIGNOFF_MODE=$* $(CHECKS_FLAT_TOP) $(CHECKS_TIMER) scripts/flat_timing.tcl,$(CHECKS_BUILD)/flat_timing_$*.log)

flat-timing-bad: $(CHECKS_BUILD)/frx_lane.spef.done
	$(checks_timer)
	$(call checks_run_bad,SIGNOFF_MODE=func $(CHECKS_LANE_ALONE) CHECK_SDC="constraints/frx_lane.sdc tests/cases/flat_timing_bad.sdc" \
	    $(CHECKS_TIMER) scripts/flat_timing.tcl,$(CHECKS_BUILD)/bad/flat_timing.log,tests/cases/flat_timing_bad.expect)

# Flat timing in func with core_clk at 137.5 MHz
# A chip may run core_clk at 137.5 MHz, the clock of the releases before
# 3.0. The check times a copy of the top's constraints whose func period is
# 7.2727 ns, every other constraint as it is, and keeps its reports apart.
CHECKS_PERIOD_137 := 7.2727

flat-timing-137: check-parasitics
	$(checks_timer)
	@sh scripts/sdc_period.sh constraints/frx_top.sdc $(CHECKS_BUILD)/clock_137/frx_top.sdc $(CHECKS_PERIOD_137)
	$(call checks_run,SIGNOFF_MODE=func $(CHECKS_FLAT_TOP) CHECK_SDC=$(CHECKS_BUILD)/clock_137/frx_top.sdc \
	    CHECK_REPORT_DIR=$(CHECKS_BUILD)/clock_137/reports $(CHECKS_TIMER) scripts/flat_timing.tcl,$(CHECKS_BUILD)/clock_137/flat_timing_func.log)

flat-timing-137-bad:
	$(call checks_run_bad,sh scripts/sdc_period.sh tests/cases/flat_timing_137_bad.sdc $(CHECKS_BUILD)/bad/clock_137.sdc $(CHECKS_PERIOD_137),\
	    $(CHECKS_BUILD)/bad/flat_timing_137.log,tests/cases/flat_timing_137_bad.expect)

# Slack with the lane views beside slack flat, for the run records
views-vs-flat: check-parasitics
	$(checks_timer)
	$(call checks_run,SIGNOFF_MODE=func CHECK_VIEW=views $(CHECKS_FLAT_TOP) CHECK_NETLISTS="$(TOP_FINAL_NETLIST)" \
	    CHECK_LANE_VIEWS=$(CHECKS_LANE_DIR)/views/frx_lane $(CHECKS_TIMER) scripts/views_vs_flat.tcl,$(CHECKS_BUILD)/views_vs_flat_views.log)
	$(call checks_run,SIGNOFF_MODE=func CHECK_VIEW=flat $(CHECKS_FLAT_TOP) $(CHECKS_TIMER) scripts/views_vs_flat.tcl,$(CHECKS_BUILD)/views_vs_flat_flat.log)
	$(CHECKS_PYTHON) scripts/views_vs_flat.py $(CHECKS_BUILD)/reports/views_vs_flat_views.tsv \
	    $(CHECKS_BUILD)/reports/views_vs_flat_flat.tsv | tee $(CHECKS_BUILD)/views_vs_flat.txt

# Clock insertion and skew
clock-tree: check-parasitics
	$(checks_timer)
	$(call checks_run,SIGNOFF_MODE=func $(CHECKS_FLAT_TOP) $(CHECKS_TIMER) scripts/clock_tree_report.tcl,$(CHECKS_BUILD)/clock_tree.log)

clock-tree-bad: $(CHECKS_BUILD)/frx_lane.spef.done
	$(checks_timer)
	$(call checks_run_bad,SIGNOFF_MODE=func $(CHECKS_LANE_ALONE) CHECK_SDC="constraints/frx_lane.sdc tests/cases/clock_tree_bad.sdc" \
	    $(CHECKS_TIMER) scripts/clock_tree_report.tcl,$(CHECKS_BUILD)/bad/clock_tree.log,tests/cases/clock_tree_bad.expect)

# Gray pointer buses
gray-report: check-parasitics
	$(checks_timer)
	$(call checks_run,SIGNOFF_MODE=func $(CHECKS_FLAT_TOP) $(CHECKS_TIMER) scripts/gray_report.tcl,$(CHECKS_BUILD)/gray_report.log)

gray-report-bad: $(CHECKS_BUILD)/frx_lane.spef.done
	$(checks_timer)
	$(call checks_run_bad,SIGNOFF_MODE=func $(CHECKS_LANE_ALONE) CHECK_SDC="constraints/frx_lane.sdc tests/cases/gray_report_bad.sdc" \
	    $(CHECKS_TIMER) scripts/gray_report.tcl,$(CHECKS_BUILD)/bad/gray_report.log,tests/cases/gray_report_bad.expect)

# TopMetal2 spacing of wide lines
tm2-spacing:
	@test -n "$(CHECKS_KLAYOUT_PYTHON)" || { echo "FAIL setup: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(call checks_run,$(CHECKS_KLAYOUT_PYTHON) scripts/tm2_spacing.py --map $(CHECKS_LAYER_MAP) \
	    --report $(CHECKS_BUILD)/tm2_spacing.txt frx_lane=$(LANE_FINAL_GDS) frx_top=$(TOP_FINAL_GDS),$(CHECKS_BUILD)/tm2_spacing.log)

# The bad GDS is written by its script at each run
tm2-spacing-bad:
	@test -n "$(CHECKS_KLAYOUT_PYTHON)" || { echo "FAIL setup: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(CHECKS_KLAYOUT_PYTHON) tests/cases/tm2_bad.py $(CHECKS_BUILD)/bad/tm2_bad.gds
	$(call checks_run_bad,$(CHECKS_KLAYOUT_PYTHON) scripts/tm2_spacing.py --map $(CHECKS_LAYER_MAP) \
	    --report $(CHECKS_BUILD)/bad/tm2_spacing.txt tm2_bad=$(CHECKS_BUILD)/bad/tm2_bad.gds,$(CHECKS_BUILD)/bad/tm2_spacing.log,tests/cases/tm2_bad.expect)

# Simulations
# SIM is the simulator's command line from the tool include. It takes a file
# list with -f and the bench with --top, and fails on $error.
checks_simulator = @test -n "$(SIM)" || { echo "FAIL setup: SIM is not set, so there is no simulator to run"; exit 1; }

# Scan shift on the final netlists
define checks_scan_shift
	$(checks_simulator)
	$(call checks_run,$(CHECKS_PYTHON) scripts/scan_shift/prepare.py --top $(1) --liberty $(CHECKS_LIBERTY) \
	    --macro-models $(CHECKS_MEMORY_MODELS) --out $(CHECKS_BUILD)/scan_$(1) $(2) && echo "RESULT PASS",$(CHECKS_BUILD)/scan_$(1)_prepare.log)
	$(call checks_run,$(SIM) -f $(CHECKS_BUILD)/scan_$(1)/files.f --top scan_shift_tb \
	    && grep -q '^SCAN SHIFT PASS' $(CHECKS_BUILD)/scan_$(1).log && echo "RESULT PASS",$(CHECKS_BUILD)/scan_$(1).log)
endef

scan-shift:
	$(call checks_scan_shift,frx_lane,$(LANE_FINAL_NETLIST))
	$(call checks_scan_shift,frx_top,$(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST))

scan-shift-bad:
	$(checks_simulator)
	$(call checks_run_bad,$(CHECKS_PYTHON) scripts/scan_shift/prepare.py --top frx_lane --liberty $(CHECKS_LIBERTY) \
	    --out $(CHECKS_BUILD)/bad/scan tests/cases/scan_shift_bad_lane.v && $(SIM) -f $(CHECKS_BUILD)/bad/scan/files.f --top scan_shift_tb, \
	    $(CHECKS_BUILD)/bad/scan_shift.log,tests/cases/scan_shift_bad_lane.expect)

# Unknown control outputs after reset, on the RTL
define checks_xcheck
	$(checks_simulator)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@$(CHECKS_PYTHON) scripts/scan_shift/liberty.py $(CHECKS_LIBERTY) $(CHECKS_BUILD)/xcheck/cells.v sg13g2_slgcp_1
	@printf '%s\n' $(CHECKS_BUILD)/xcheck/cells.v $(2) scripts/xcheck/xcheck_$(1)_tb.sv > $(CHECKS_BUILD)/xcheck/$(1).f
	$(call checks_run,$(SIM) -f $(CHECKS_BUILD)/xcheck/$(1).f --top xcheck_$(1)_tb \
	    && grep -q '^XCHECK PASS' $(CHECKS_BUILD)/xcheck_$(1).log && echo "RESULT PASS",$(CHECKS_BUILD)/xcheck_$(1).log)
endef

xcheck:
	@failed=0; \
	$(CHECKS_MAKE) xcheck-lane || failed=1; \
	$(CHECKS_MAKE) xcheck-top || failed=1; \
	exit $$failed

.PHONY: xcheck-lane xcheck-top
xcheck-lane:
	$(call checks_xcheck,lane,$(firstword $(CHECKS_MEMORY_MODELS)) $(CHECKS_LANE_RTL))

xcheck-top:
	$(call checks_xcheck,top,$(CHECKS_MEMORY_MODELS) $(CHECKS_TOP_RTL))

xcheck-bad:
	$(checks_simulator)
	@mkdir -p $(CHECKS_BUILD)/bad
	@$(CHECKS_PYTHON) scripts/scan_shift/liberty.py $(CHECKS_LIBERTY) $(CHECKS_BUILD)/bad/cells.v sg13g2_slgcp_1
	@printf '%s\n' $(CHECKS_BUILD)/bad/cells.v tests/cases/xcheck_bad_lane.v scripts/xcheck/xcheck_lane_tb.sv > $(CHECKS_BUILD)/bad/xcheck.f
	$(call checks_run_bad,$(SIM) -f $(CHECKS_BUILD)/bad/xcheck.f --top xcheck_lane_tb,$(CHECKS_BUILD)/bad/xcheck.log,tests/cases/xcheck_bad_lane.expect)

# Floorplan, scan chains and spare cells on the final layouts
CHECKS_FLOORPLAN := scripts/check_floorplan.tcl

floorplan:
	$(call checks_run,CHECK_DESIGN=frx_lane CHECK_DEF=$(LANE_FINAL_DEF) CHECK_START_DEF=$(LANE_START_DEF) \
	    CHECK_SETTINGS=flow/frx_lane/settings.tcl $(CHECKS_OPENROAD) $(CHECKS_FLOORPLAN) && echo "RESULT PASS",$(CHECKS_BUILD)/floorplan_frx_lane.log)
	$(call checks_run,CHECK_DESIGN=frx_top CHECK_DEF=$(TOP_FINAL_DEF) CHECK_START_DEF=$(TOP_START_DEF) \
	    CHECK_SETTINGS=flow/frx_top/settings.tcl CHECK_LEFS=$(LANE_FINAL_LEF) \
	    $(CHECKS_OPENROAD) $(CHECKS_FLOORPLAN) && echo "RESULT PASS",$(CHECKS_BUILD)/floorplan_frx_top.log)

# The placed lane with spares used, misused and cut loose must fail exactly
# the items of the expect file, which pass on the lane itself, and must list
# the spare that was used as a change would use it.
CHECKS_SPARES_BAD := $(CHECKS_BUILD)/bad/spares_used
CHECKS_SPARES_ENV := CHECK_DESIGN=frx_lane CHECK_START_DEF=$(LANE_START_DEF) CHECK_SETTINGS=flow/frx_lane/settings.tcl

floorplan-bad:
	@mkdir -p $(CHECKS_SPARES_BAD)
	@echo "Running floorplan on $(CHECKS_LANE_DIR)/5_stitch.def with spares used, misused and cut loose"
	@CHECK_DEF=$(CHECKS_LANE_DIR)/5_stitch.def CHECK_SETTINGS=flow/frx_lane/settings.tcl BAD_DEF=$(CHECKS_SPARES_BAD)/5_stitch.def \
	    $(CHECKS_OPENROAD) scripts/misuse_spares.tcl > $(CHECKS_SPARES_BAD)/misuse.log 2>&1 \
	    || { grep -v '^\[INFO' $(CHECKS_SPARES_BAD)/misuse.log; echo "FAIL: no layout to check"; exit 1; }
	@grep -v '^\[INFO' $(CHECKS_SPARES_BAD)/misuse.log
	@$(CHECKS_SPARES_ENV) CHECK_DEF=$(CHECKS_LANE_DIR)/5_stitch.def $(CHECKS_OPENROAD) $(CHECKS_FLOORPLAN) > $(CHECKS_SPARES_BAD)/placed.log 2>&1 || true
	@if $(CHECKS_SPARES_ENV) CHECK_DEF=$(CHECKS_SPARES_BAD)/5_stitch.def $(CHECKS_OPENROAD) $(CHECKS_FLOORPLAN) > $(CHECKS_SPARES_BAD)/check.log 2>&1; then \
	    grep -v '^\[INFO' $(CHECKS_SPARES_BAD)/check.log; echo "FAIL: the bad input passed, see $(CHECKS_SPARES_BAD)/check.log"; exit 1; fi
	@grep -E '^(FAIL|Spare rule|Spares in use|  [a-z])' $(CHECKS_SPARES_BAD)/check.log
	@for item in $$(cat tests/cases/floorplan_spares_used_lane.expect); do \
	    grep -q "^FAIL $$item:" $(CHECKS_SPARES_BAD)/check.log || { echo "FAIL: $$item was not reported"; exit 1; }; \
	    grep -q "^PASS $$item:" $(CHECKS_SPARES_BAD)/placed.log || { echo "FAIL: $$item does not pass on the placed lane"; exit 1; }; done
	@for item in $$(sed -n 's/^FAIL \([a-z0-9_]*\):.*/\1/p' $(CHECKS_SPARES_BAD)/check.log); do \
	    grep -qx "$$item" tests/cases/floorplan_spares_used_lane.expect || { echo "FAIL: $$item failed unexpectedly"; exit 1; }; done
	@used=$$(sed -n 's/^\[ *[0-9]* s\] used \([^ ]*_inv_[0-9]*\) .*/\1/p' $(CHECKS_SPARES_BAD)/misuse.log); \
	if [ -z "$$used" ] || ! grep -qx "  $$used" $(CHECKS_SPARES_BAD)/check.log; then \
	    echo "FAIL: the used inverter $$used is not listed among the used spares"; exit 1; fi
	@echo "PASS: the bad input failed for each planted fault"

# Read capture at the lane SRAMs
read-capture:
	$(call checks_run,CHECK_DEF=$(LANE_FINAL_DEF) $(CHECKS_OPENROAD) scripts/check_read_capture.tcl,$(CHECKS_BUILD)/read_capture.log)

# The bad layout is written from the final lane at each run. It must fail on
# the moved flop and on nothing else, so the final lane has to pass first.
CHECKS_CAPTURE_BAD := $(CHECKS_BUILD)/bad/read_capture_far_flop

read-capture-bad:
	@mkdir -p $(dir $(CHECKS_CAPTURE_BAD))
	@echo "Writing $(CHECKS_CAPTURE_BAD).def from $(LANE_FINAL_DEF)"
	@CHECK_DEF=$(LANE_FINAL_DEF) BAD_DEF=$(CHECKS_CAPTURE_BAD).def $(CHECKS_OPENROAD) tests/cases/read_capture_far_flop.tcl \
	    > $(CHECKS_CAPTURE_BAD).log 2>&1 \
	    || { grep -v '^\[INFO' $(CHECKS_CAPTURE_BAD).log; echo "FAIL: no layout to check"; exit 1; }
	@grep -v '^\[INFO' $(CHECKS_CAPTURE_BAD).log
	$(call checks_run_bad,CHECK_DEF=$(CHECKS_CAPTURE_BAD).def $(CHECKS_OPENROAD) scripts/check_read_capture.tcl, \
	    $(CHECKS_BUILD)/bad/read_capture.log,tests/cases/read_capture_far_flop.expect)
	@extra=$$(grep '^FAIL' $(CHECKS_BUILD)/bad/read_capture.log | grep -vF -f tests/cases/read_capture_far_flop.expect || true); \
	if [ -n "$$extra" ]; then echo "$$extra"; echo "FAIL: the bad input failed beyond the planted fault"; exit 1; fi; \
	echo "PASS: the moved flop is the only fault reported"

# Every check, and every check on its bad input
# The constraint read-back runs on the final layout in make handoff, and here
# on its bad input only.
CHECKS_ALL := flat-timing flat-timing-137 clock-tree gray-report tm2-spacing scan-shift xcheck floorplan read-capture
CHECKS_BAD := $(CHECKS_ALL) sdc-readback eco-checks tracker-cases predictor-cases

own-checks:
	@failed=""; for check in $(CHECKS_ALL); do \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; done; \
	echo ""; echo "Own checks"; \
	for check in $(CHECKS_ALL); do \
	    case " $$failed " in *" $$check "*) echo "  $$check FAIL";; *) echo "  $$check PASS";; esac; done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"

own-checks-bad:
	@failed=""; for check in $(CHECKS_BAD); do \
	    $(CHECKS_MAKE) $$check-bad || failed="$$failed $$check"; done; \
	echo ""; echo "Own checks on bad inputs"; \
	for check in $(CHECKS_BAD); do \
	    case " $$failed " in *" $$check "*) echo "  $$check-bad FAIL (the bad input was not caught)";; *) echo "  $$check-bad PASS";; esac; done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: not caught:$$failed"; exit 1; fi; \
	echo "own-checks-bad: every bad input was caught"
