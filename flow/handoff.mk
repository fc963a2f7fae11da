# Hand-off views for chip integration

# Release 3.4 hands off both levels as built. A later change in metal alone
# on release 3.4's routed top is named in RELEASE_ECO and RELEASE_NAME, and
# the top's folder and its sign-off run follow from it.
RELEASE_ECO ?=
RELEASE_NAME ?= 3.4

# The lane, the base top and the top to hand off, by default this checkout's
# own. Only the own layout is brought up to date first, and any other is
# taken as it stands.
HANDOFF      ?= $(BUILD)/handoff
HANDOFF_FROM ?= $(FLOW_BUILD)
HANDOFF_ECO_FROM ?= $(BUILD)/$(RELEASE_ECO)/flow
HANDOFF_LANE ?= $(HANDOFF_FROM)/frx_lane
HANDOFF_BASE ?= $(HANDOFF_FROM)/frx_top
HANDOFF_TOP  ?= $(if $(RELEASE_ECO),$(HANDOFF_ECO_FROM)/frx_top,$(HANDOFF_BASE))
HANDOFF_ECO_TARGET ?= eco-layout ECO_NAME=$(RELEASE_ECO)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_TIMER    = $(PNR) $(PNR_FLAGS)

# Release of the views, and the pin table of the release whose pins and outlines they must keep
# Any layout other than the own must be named on the command line.
HANDOFF_OWN := $(and $(filter $(FLOW_BUILD)/frx_lane,$(HANDOFF_LANE)),$(filter $(FLOW_BUILD)/frx_top,$(HANDOFF_BASE)),\
	$(filter $(if $(RELEASE_ECO),$(BUILD)/$(RELEASE_ECO)/flow/frx_top,$(FLOW_BUILD)/frx_top),$(HANDOFF_TOP)))
HANDOFF_RELEASE ?= $(if $(HANDOFF_OWN),$(RELEASE_NAME))
HANDOFF_PINS ?= flow/handoff/release_1_1_pins.csv
HANDOFF_TYP_LIBERTY := $(CHECKS_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_LAYER_TABLE := $(CHECKS_KIT)/libs.tech/klayout/tech/sg13g2.lyp

# Folder of a level and the environment of a session on it
# $(1): level
handoff_level = $(if $(filter frx_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_LANE))
handoff_env = DESIGN=$(1) BUILD_DIR=$(call handoff_level,$(1)) PARTITION_DIR=$(HANDOFF_WORK)/partitions \
	HANDOFF_DEF=$(call handoff_level,$(1))/final.def HANDOFF_SPEF=$(HANDOFF)/$(1)
handoff_abstract_source = $(if $(filter frx_top,$(1)),$(HANDOFF_TOP)/final.def,$(HANDOFF_LANE)/views/frx_lane.lef)

HANDOFF_VIEWS := frx_top.gds frx_lane.gds \
	frx_top.v frx_top_pg.v frx_lane.v frx_lane_pg.v frx_top.lef frx_lane.lef \
	$(foreach level,frx_top frx_lane,$(foreach corner,$(HANDOFF_CORNERS),$(level).$(corner).spef $(level)_$(corner).lib)) \
	$(foreach level,frx_top frx_lane,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
	gray_report.txt frx_top_pins.rst frx_top_spares.txt frx_lane_spares.txt frx_top_scan_chains.txt \
	$(if $(RELEASE_ECO),frx_top_mask_layers.txt)
HANDOFF_CHECKS := $(foreach level,frx_top frx_lane,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/constraints_$(level)_$(mode).txt)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/liberty_frx_top_$(corner).txt) \
	$(HANDOFF_REPORTS)/gds_cells_frx_top.txt $(HANDOFF_REPORTS)/gds_cells_frx_lane.txt \
	$(HANDOFF_REPORTS)/views_frx_top.txt $(HANDOFF_REPORTS)/views_frx_lane.txt \
	$(HANDOFF_REPORTS)/lef_frx_top.txt $(HANDOFF_REPORTS)/lef_frx_lane.txt

.PHONY: handoff handoff-views handoff-power handoff-power-figures power-table power-reference power-reorder power-reorder-bad sdc-readback-bad lef-pins-bad spare-inventory-bad gds-layers-bad scan-chains-bad liberty-period-bad handoff-power-bad

handoff:
	@test -n "$(HANDOFF_RELEASE)" || { echo "handoff: name the release in HANDOFF_RELEASE, because the layout is not this checkout's own"; exit 1; }
	@if [ -n "$(HANDOFF_OWN)" ]; then \
	    $(MAKE) --no-print-directory synth $(LAYOUT_TARGET) $(if $(RELEASE_ECO),$(HANDOFF_ECO_TARGET)); \
	else \
	    echo "handoff: taking the lane in $(HANDOFF_LANE), the top in $(HANDOFF_TOP) and the base top in $(HANDOFF_BASE) as they stand"; \
	fi
	@echo "handoff: release $(HANDOFF_RELEASE)$(if $(RELEASE_ECO), with $(RELEASE_ECO) on the base top)"
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	@date -u +%Y-%m-%dT%H:%M:%SZ > $(HANDOFF_WORK)/started
	$(MAKE) --no-print-directory handoff-views
	@echo "handoff: every view is in $(HANDOFF), started $$(cat $(HANDOFF_WORK)/started), ended $$(date -u +%Y-%m-%dT%H:%M:%SZ)"

handoff-views: $(HANDOFF)/manifest.txt
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

$(HANDOFF_WORK)/partitions/frx_lane:
	@mkdir -p $(@D)
	ln -sfn $(abspath $(HANDOFF_LANE)/views) $@

# Parasitics at each corner that sign-off reads
# The layout tool can't scale extracted values, so OpenROAD extracts, as for the own checks.
HANDOFF_SPEFS := $(foreach level,frx_top frx_lane,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(corner).spef))

$(HANDOFF_SPEFS) &:
	$(call checks_run,EXTRACT_CORNERS="$(HANDOFF_CORNERS)" EXTRACT_DEF=$(HANDOFF_LANE)/final.def EXTRACT_PREFIX=$(HANDOFF)/frx_lane \
	    $(CHECKS_OPENROAD) scripts/extract_corners.tcl && echo "RESULT PASS",$(HANDOFF_LOGS)/extract_frx_lane.log)
	$(call checks_run,EXTRACT_CORNERS="$(HANDOFF_CORNERS)" EXTRACT_DEF=$(HANDOFF_TOP)/final.def EXTRACT_LEFS=$(HANDOFF_LANE)/views/frx_lane.lef \
	    EXTRACT_PREFIX=$(HANDOFF)/frx_top $(CHECKS_OPENROAD) scripts/extract_corners.tcl && echo "RESULT PASS",$(HANDOFF_LOGS)/extract_frx_top.log)

# Netlists, with and without supply pins, and the top's abstract
$(HANDOFF)/frx_lane.v $(HANDOFF)/frx_lane_pg.v &: | $(HANDOFF_WORK)/partitions/frx_lane
	$(call checks_run,$(call handoff_env,frx_lane) HANDOFF_OUT=$(HANDOFF) $(HANDOFF_TIMER) flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/netlists_frx_lane.log)

$(HANDOFF)/frx_top.v $(HANDOFF)/frx_top_pg.v $(HANDOFF)/frx_top.lef &: | $(HANDOFF_WORK)/partitions/frx_lane
	$(call checks_run,$(call handoff_env,frx_top) HANDOFF_OUT=$(HANDOFF) HANDOFF_ABSTRACT=1 $(HANDOFF_TIMER) flow/handoff/netlists.tcl,$(HANDOFF_LOGS)/netlists_frx_top.log)

# The lane's abstract, timing views and GDS as the layout flow wrote them
$(HANDOFF)/frx_lane.lef:
	cp $(HANDOFF_LANE)/views/frx_lane.lef $@

$(HANDOFF)/frx_lane_%.lib:
	cp $(HANDOFF_LANE)/views/frx_lane_$*.lib $@

$(HANDOFF)/frx_lane.gds:
	cp $(HANDOFF_LANE)/final.gds $@

$(HANDOFF)/frx_top.gds:
	cp $(HANDOFF_TOP)/final.gds $@

# Top timing views, one corner a session, without the input drivers
$(HANDOFF)/frx_top_%.lib: $(HANDOFF)/frx_top.%.spef | $(HANDOFF_WORK)/partitions/frx_lane
	$(call checks_run,$(call handoff_env,frx_top) HANDOFF_CORNERS=$* SDC_NO_DRIVERS=1 SIGNOFF_MODE=func SDC=constraints/frx_top.sdc \
	    HANDOFF_OUT=$(HANDOFF) $(HANDOFF_TIMER) flow/handoff/liberty.tcl,$(HANDOFF_LOGS)/liberty_frx_top_$*.log)

# Standalone constraints of each level and mode, and their read-back check
# The check runs in a fresh session with SIGNOFF_MODE unset.
define handoff_constraints
$(HANDOFF)/$(1)_%.sdc: $(HANDOFF_SPEFS) | $(HANDOFF_WORK)/partitions/frx_lane
	$$(call checks_run,$(call handoff_env,$(1)) HANDOFF_STEP=write HANDOFF_CORNERS="slow fast" SIGNOFF_MODE=$$* \
	    SDC=constraints/$(1).sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_$$*.figures HANDOFF_SDC_OUT=$$@ \
	    $(HANDOFF_TIMER) flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/constraints_$(1)_$$*.log)

$(HANDOFF_REPORTS)/constraints_$(1)_%.txt: $(HANDOFF)/$(1)_%.sdc
	$$(call checks_run,$(call handoff_env,$(1)) HANDOFF_STEP=check HANDOFF_CORNERS="slow fast" HANDOFF_MODE=$$* \
	    HANDOFF_SDC_FILES=$(HANDOFF)/$(1)_$$*.sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_$$*.figures HANDOFF_REPORT=$$@ \
	    env -u SIGNOFF_MODE $(HANDOFF_TIMER) flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/readback_$(1)_$$*.log)
endef
$(eval $(call handoff_constraints,frx_top))
$(eval $(call handoff_constraints,frx_lane))

# The top's Liberty against the routed top, port group by port group, one corner a session
# A group may read up to 10 ps optimistic at the slow corner and 15 ps at the
# others. The setup of the core_clk scan inputs, whose pins on the west edge
# drive long nets to the lanes' chains, reads 9.4, 11.3 and 12.6 ps optimistic
# at slow, typical and fast on release 1.0, and no other group is more than
# 5.0 ps optimistic at any corner.
HANDOFF_LIBERTY_LIMIT_slow := 10
HANDOFF_LIBERTY_LIMIT_typ  := 15
HANDOFF_LIBERTY_LIMIT_fast := 15

$(HANDOFF_REPORTS)/liberty_frx_top_%.txt: $(HANDOFF)/frx_top_%.lib $(HANDOFF)/frx_top_func.sdc $(HANDOFF)/frx_top.v $(HANDOFF)/frx_top.lef \
		$(HANDOFF_SPEFS)
	$(call checks_run,$(call handoff_env,frx_top) HANDOFF_PORT_SOURCE=routed HANDOFF_CORNERS=$* SIGNOFF_MODE=func \
	    SDC=constraints/frx_top.sdc HANDOFF_PORT_FIGURES=$(HANDOFF_WORK)/ports_routed_$*.csv \
	    $(HANDOFF_TIMER) flow/handoff/ports.tcl,$(HANDOFF_LOGS)/ports_routed_$*.log)
	$(call checks_run,$(call handoff_env,frx_top) HANDOFF_PORT_SOURCE=liberty HANDOFF_CORNERS=$* HANDOFF_LEF=$(HANDOFF)/frx_top.lef \
	    HANDOFF_LIBERTY=$(HANDOFF)/frx_top_$*.lib HANDOFF_NETLIST=$(HANDOFF)/frx_top.v HANDOFF_SDC=$(HANDOFF)/frx_top_func.sdc \
	    HANDOFF_ROUTED_FIGURES=$(HANDOFF_WORK)/ports_routed_$*.csv HANDOFF_PORT_FIGURES=$(HANDOFF_WORK)/ports_liberty_$*.csv \
	    HANDOFF_PLAIN_FIGURES=$(HANDOFF_WORK)/ports_liberty_plain_$*.csv $(HANDOFF_TIMER) flow/handoff/ports.tcl,$(HANDOFF_LOGS)/ports_liberty_$*.log)
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/liberty_ports.py --liberty $(HANDOFF)/frx_top_$*.lib \
	    --routed $(HANDOFF_WORK)/ports_routed_$*.csv --model $(HANDOFF_WORK)/ports_liberty_$*.csv \
	    --plain $(HANDOFF_WORK)/ports_liberty_plain_$*.csv --limit-ps $(HANDOFF_LIBERTY_LIMIT_$*) \
	    --max-period core_clk=$(CORE_PERIOD) --report $@,$(HANDOFF_LOGS)/liberty_check_frx_top_$*.log)

# Each level's abstract against the pin table of release 1.1
$(HANDOFF_REPORTS)/lef_%.txt: $(HANDOFF)/%.lef $(HANDOFF_PINS)
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/lef_compare.py --design $* --table $(HANDOFF_PINS) \
	    --lef $(HANDOFF)/$*.lef --source $(call handoff_abstract_source,$*) --report $@,$(HANDOFF_LOGS)/lef_$*.log)

# Spare cells of each level, cluster by cluster
$(HANDOFF)/%_spares.txt:
	$(call checks_run,$(CHECKS_PYTHON) scripts/spare_inventory.py --def $(call handoff_level,$*)/final.def \
	    --settings flow/$*/settings.tcl --liberty $(HANDOFF_TYP_LIBERTY) --report $@,$(HANDOFF_LOGS)/spares_$*.log)

# Scan chains of the top as handed off, against the base top's
$(HANDOFF)/frx_top_scan_chains.txt: $(HANDOFF)/frx_lane.v $(HANDOFF)/frx_top.v
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/scan_chains.py --top frx_top --liberty $(CHECKS_LIBERTY) \
	    --netlists $(HANDOFF)/frx_lane.v $(HANDOFF)/frx_top.v --base $(HANDOFF_LANE)/9_eco.v $(HANDOFF_BASE)/9_eco.v \
	    --spare-prefix top_spare --report $@,$(HANDOFF_LOGS)/scan_chains.log)

# GDS layers that the change draws on, which must all be metal or via
$(HANDOFF)/frx_top_mask_layers.txt: $(HANDOFF)/frx_top.gds
	@test -n "$(CHECKS_KLAYOUT_PYTHON)" || { echo "FAIL setup: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(call checks_run,$(CHECKS_KLAYOUT_PYTHON) flow/handoff/gds_layers.py --base $(HANDOFF_BASE)/final.gds \
	    --changed $(HANDOFF)/frx_top.gds --top frx_top --layers $(HANDOFF_LAYER_TABLE) --report $@,$(HANDOFF_LOGS)/mask_layers.log)

# Gray pointer buses, flat with the routed lanes in the top
$(HANDOFF)/gray_report.txt: $(HANDOFF)/frx_lane.v $(HANDOFF)/frx_top.v $(HANDOFF_SPEFS)
	$(call checks_run,SIGNOFF_MODE=func CHECK_DESIGN=frx_top CHECK_NETLISTS="$(HANDOFF)/frx_lane.v $(HANDOFF)/frx_top.v" \
	    CHECK_SPEF=$(HANDOFF)/frx_top CHECK_LANE_SPEF=$(HANDOFF)/frx_lane CHECK_SDC=constraints/frx_top.sdc \
	    CHECK_REPORT_DIR=$(HANDOFF_WORK)/gray CHECK_GRAY_REPORT=$@ $(HANDOFF_TIMER) scripts/gray_report.tcl,$(HANDOFF_LOGS)/gray_report.log)

# GDS: the lanes drawn into the top, and what each level leaves to the kit
$(HANDOFF_REPORTS)/gds_cells_frx_top.txt: $(HANDOFF)/frx_top.gds $(HANDOFF)/frx_lane.gds
	@test -n "$(CHECKS_KLAYOUT_PYTHON)" || { echo "FAIL setup: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(call checks_run,$(CHECKS_KLAYOUT_PYTHON) flow/handoff/gds_check.py --gds $(HANDOFF)/frx_top.gds --top frx_top \
	    --block frx_lane=$(HANDOFF)/frx_lane.gds=4 --cells $@,$(HANDOFF_LOGS)/gds_frx_top.log)

$(HANDOFF_REPORTS)/gds_cells_frx_lane.txt: $(HANDOFF)/frx_lane.gds
	@test -n "$(CHECKS_KLAYOUT_PYTHON)" || { echo "FAIL setup: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(call checks_run,$(CHECKS_KLAYOUT_PYTHON) flow/handoff/gds_check.py --gds $(HANDOFF)/frx_lane.gds --top frx_lane \
	    --cells $@,$(HANDOFF_LOGS)/gds_frx_lane.log)

# Pin table for the integration notes
$(HANDOFF)/frx_top_pins.rst:
	$(call checks_run,$(CHECKS_PYTHON) scripts/pin_table.py $(HANDOFF_TOP)/final.def $@ && echo "RESULT PASS",$(HANDOFF_LOGS)/pin_table.log)

# Contents of each level's views
$(HANDOFF_REPORTS)/views_frx_top.txt: $(addprefix $(HANDOFF)/,frx_top.lef frx_top.v frx_top_pg.v frx_top_func.sdc frx_top_shift.sdc) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frx_top.$(corner).spef $(HANDOFF)/frx_top_$(corner).lib)
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/check_views.py --design frx_top --def $(HANDOFF_TOP)/final.def \
	    --lef $(HANDOFF)/frx_top.lef --supply-layer TopMetal2 --layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2" \
	    --netlist $(HANDOFF)/frx_top.v --pg-netlist $(HANDOFF)/frx_top_pg.v \
	    --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frx_top.$(corner).spef) \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frx_top_$(corner).lib) \
	    --sdc $(HANDOFF)/frx_top_func.sdc $(HANDOFF)/frx_top_shift.sdc --files $(HANDOFF)/frx_top.gds | tee $@,$(HANDOFF_LOGS)/views_frx_top.log)

$(HANDOFF_REPORTS)/views_frx_lane.txt: $(addprefix $(HANDOFF)/,frx_lane.lef frx_lane.v frx_lane_pg.v frx_lane_func.sdc frx_lane_shift.sdc) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frx_lane.$(corner).spef $(HANDOFF)/frx_lane_$(corner).lib)
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/check_views.py --design frx_lane --def $(HANDOFF_LANE)/final.def \
	    --lef $(HANDOFF)/frx_lane.lef --supply-layer TopMetal1 --layers "Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	    --netlist $(HANDOFF)/frx_lane.v --pg-netlist $(HANDOFF)/frx_lane_pg.v \
	    --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frx_lane.$(corner).spef) \
	    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frx_lane_$(corner).lib) \
	    --sdc $(HANDOFF)/frx_lane_func.sdc $(HANDOFF)/frx_lane_shift.sdc --files $(HANDOFF)/frx_lane.gds | tee $@,$(HANDOFF_LOGS)/views_frx_lane.log)

# Manifest of every file, which also fails on a missing or empty view
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS)
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/manifest.py --folder $(HANDOFF) --release "$(HANDOFF_RELEASE)" \
	    --run "make handoff started $$(cat $(HANDOFF_WORK)/started) with the lane from $(HANDOFF_LANE) and the top from $(HANDOFF_TOP)" \
	    $(foreach file,final.def final.gds views/frx_lane.lef,--source $(HANDOFF_LANE)/$(file)) \
	    $(foreach file,final.def final.gds,--source $(HANDOFF_TOP)/$(file)) --pin-table $(HANDOFF_PINS) \
	    $(if $(RELEASE_ECO),--change "$(RELEASE_ECO) in metal on the base release's routed top" \
	        $(foreach file,final.def final.gds 9_eco.v,--base $(HANDOFF_BASE)/$(file))) \
	    $(foreach view,frx_top.v frx_top_pg.v frx_top.lef frx_top_spares.txt,--origin $(view)=$(HANDOFF_TOP)/final.def) \
	    --origin frx_top_scan_chains.txt="frx_top.v against $(HANDOFF_BASE)/9_eco.v" \
	    $(if $(RELEASE_ECO),--origin frx_top_mask_layers.txt="frx_top.gds against $(HANDOFF_BASE)/final.gds") \
	    $(foreach view,frx_lane.v frx_lane_pg.v frx_lane_spares.txt,--origin $(view)=$(HANDOFF_LANE)/final.def) \
	    --origin frx_lane.lef=$(HANDOFF_LANE)/views/frx_lane.lef \
	    --expect $(HANDOFF_VIEWS) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_CHECKS)) \
	    --cells $(HANDOFF_REPORTS)/gds_cells_frx_top.txt $(HANDOFF_REPORTS)/gds_cells_frx_lane.txt,$(HANDOFF_LOGS)/manifest.log)

# Power of both levels as a sign-off folder gives it, for the documents
# The top's figure is given before and after the change, each from its own
# sign-off run. The spares' leakage is counted from the final DEF of each
# level, which must be the one that sign-off read.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_POWER_BASE ?= frx_top
HANDOFF_POWER_TOP ?= $(if $(RELEASE_ECO),frx_top_$(RELEASE_ECO),frx_top)

handoff-power-figures:
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/power.py --top $(HANDOFF_POWER_TOP) --before $(HANDOFF_POWER_BASE) \
	    --liberty $(HANDOFF_TYP_LIBERTY) --def frx_lane=$(HANDOFF_LANE)/final.def --def $(HANDOFF_POWER_BASE)=$(HANDOFF_BASE)/final.def \
	    --def $(HANDOFF_POWER_TOP)=$(HANDOFF_TOP)/final.def $(HANDOFF_SIGNOFF),$(BUILD)/power_figures.log)

# Power of both levels by group and register bank, against release 3.1
# The reference tables are taken once from release 3.1's sign-off of record,
# so a comparison needs no build of that release. Release 3.0's tables stay
# beside them for release 3.1's comparison.
POWER_REFERENCE_RELEASE := 3.1
POWER_REFERENCE := flow/handoff/power_release_3_1.tsv
POWER_REFERENCE_SOURCE := sign-off of record, run 32, commit d83bf53
POWER_BANKS ?= 20
POWER_TABLES := $(BUILD)/power

handoff-power:
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/power_table.py --reference $(POWER_REFERENCE) --banks $(POWER_BANKS) \
	    --report $(POWER_TABLES)/handoff_power.txt $(HANDOFF_SIGNOFF)/frx_lane \
	    $(HANDOFF_SIGNOFF)/$(HANDOFF_POWER_TOP),$(POWER_TABLES)/handoff_power.log)

# One level's sign-off folder alone, such as one of signoff run --only power
POWER_SIGNOFF ?=
POWER_SIGNOFF_NAME = $(notdir $(patsubst %/,%,$(POWER_SIGNOFF)))

power-table:
	@test -n "$(POWER_SIGNOFF)" || { echo "power-table: name a sign-off folder in POWER_SIGNOFF"; exit 1; }
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/power_table.py --reference $(POWER_REFERENCE) --banks $(POWER_BANKS) \
	    --report $(POWER_TABLES)/$(POWER_SIGNOFF_NAME).txt $(POWER_SIGNOFF),$(POWER_TABLES)/$(POWER_SIGNOFF_NAME).log)

# Rewrite the reference tables from the reference release's sign-off folder
POWER_REFERENCE_FROM ?=

power-reference:
	@test -n "$(POWER_REFERENCE_FROM)" || { echo "power-reference: name release $(POWER_REFERENCE_RELEASE)'s sign-off folder in POWER_REFERENCE_FROM"; exit 1; }
	$(call checks_run,$(CHECKS_PYTHON) flow/handoff/power_table.py --write-reference $(POWER_REFERENCE) --release $(POWER_REFERENCE_RELEASE) \
	    --source "$(POWER_REFERENCE_SOURCE)" $(POWER_REFERENCE_FROM)/frx_lane \
	    $(POWER_REFERENCE_FROM)/frx_top,$(POWER_TABLES)/power_reference.log)

# Power of both levels on the bench's reorder run, beside the goals
# The goals hold for the bench's workload run, in which the reorder buffer
# stores nothing. Sign-off's power check runs again on copies of the two
# configurations that differ only in the workload and in the top's lane
# report, which is the lane's reorder run, so that no lane counts at its
# workload figure. On a lane run of the power check alone, the top's check
# counts each lane at its Liberty power (0 mW) and says so in a note, so the
# summary puts the lane run's figure in its place.
POWER_REORDER := $(BUILD)/power-reorder
POWER_REORDER_RUN := test=reorder
POWER_REORDER_CONFIG := $(POWER_REORDER)/config
POWER_REORDER_JOBS ?= 4
POWER_REORDER_GOALS := --goal frx_lane=signoff/frx_lane.limits.toml --goal frx_top=signoff/frx_top.limits.toml
power_reorder_summary = $(CHECKS_PYTHON) flow/handoff/workload_power.py --workload $(POWER_REORDER_RUN) \
	--title "Power for reordering traffic" $(POWER_REORDER_GOALS) $(1)

# Run the power check of a level, and on failure show the check's own items
# $(1): level, $(2): layout variables, $(3): levels for the summary
define power_reorder_level
	@echo "power-reorder: $(1) on $(POWER_REORDER_RUN), log in $(POWER_REORDER)/$(1).log"
	@started=$$(date +%s); status=0; \
	signoff run $(POWER_REORDER_CONFIG)/$(1).toml --only power $(2) -D synth=$(SYNTH) --out $(POWER_REORDER)/$(1) \
	    -j $(POWER_REORDER_JOBS) > $(POWER_REORDER)/$(1).log 2>&1 || status=$$?; \
	cat $(POWER_REORDER)/$(1).log; \
	echo "power-reorder: $(1) took $$(( $$(date +%s) - started )) s, exit $$status"; \
	if [ $$status != 0 ]; then \
	    $(call power_reorder_summary,$(3)) || true; \
	    echo "power-reorder: the power check of $(1) failed on $(POWER_REORDER_RUN), see $(POWER_REORDER)/$(1).log"; \
	    exit 1; \
	fi
endef

power-reorder:
	@echo "power-reorder: lane $(LANE_BUILD), top $(TOP_BUILD), netlists $(SYNTH)"
	@rm -rf $(POWER_REORDER_CONFIG)
	$(CHECKS_PYTHON) flow/handoff/workload_config.py --workload $(POWER_REORDER_RUN) \
	    --report frx_lane=$(POWER_REORDER)/frx_lane/report.json --out $(POWER_REORDER_CONFIG) signoff/frx_lane.toml signoff/frx_top.toml
	signoff validate $(POWER_REORDER_CONFIG)/frx_lane.toml
	signoff validate $(POWER_REORDER_CONFIG)/frx_top.toml
	$(call power_reorder_level,frx_lane,-D layout=$(LANE_BUILD),--level frx_lane=$(POWER_REORDER)/frx_lane)
	$(call power_reorder_level,frx_top,-D lane=$(LANE_BUILD) -D layout=$(TOP_BUILD),\
	    --level frx_lane=$(POWER_REORDER)/frx_lane --level frx_top=$(POWER_REORDER)/frx_top)
	$(call checks_run,$(call power_reorder_summary,--level frx_lane=$(POWER_REORDER)/frx_lane \
	    --level frx_top=$(POWER_REORDER)/frx_top $(if $(wildcard $(HANDOFF_SIGNOFF)/frx_top/report.json),--before $(HANDOFF_SIGNOFF)) \
	    --report $(POWER_REORDER)/power.txt),$(POWER_REORDER)/summary.log)

# Read-back check on its bad inputs: the lane's constraints with one clock
# removed, and the lane's own constraints held to a least slack of 10 ns
sdc-readback-bad: $(CHECKS_BUILD)/frx_lane.spef.done
	$(checks_timer)
	$(call checks_run,DESIGN=frx_lane BUILD_DIR=$(CHECKS_LANE_DIR) PARTITION_DIR=$(CHECKS_BUILD) HANDOFF_DEF=$(LANE_FINAL_DEF) \
	    HANDOFF_SPEF=$(CHECKS_BUILD)/frx_lane HANDOFF_STEP=write HANDOFF_CORNERS="slow fast" SIGNOFF_MODE=func \
	    SDC=constraints/frx_lane.sdc HANDOFF_FIGURES=$(CHECKS_BUILD)/bad/sdc_readback.figures \
	    HANDOFF_SDC_OUT=$(CHECKS_BUILD)/bad/frx_lane_func.sdc $(CHECKS_TIMER) flow/handoff/constraints.tcl,$(CHECKS_BUILD)/bad/sdc_readback_write.log)
	$(call checks_run_bad,DESIGN=frx_lane BUILD_DIR=$(CHECKS_LANE_DIR) PARTITION_DIR=$(CHECKS_BUILD) HANDOFF_DEF=$(LANE_FINAL_DEF) \
	    HANDOFF_SPEF=$(CHECKS_BUILD)/frx_lane HANDOFF_STEP=check HANDOFF_CORNERS="slow fast" HANDOFF_MODE=func \
	    HANDOFF_SDC_FILES="$(CHECKS_BUILD)/bad/frx_lane_func.sdc tests/cases/sdc_readback_bad.sdc" \
	    HANDOFF_FIGURES=$(CHECKS_BUILD)/bad/sdc_readback.figures env -u SIGNOFF_MODE $(CHECKS_TIMER) flow/handoff/constraints.tcl, \
	    $(CHECKS_BUILD)/bad/sdc_readback.log,tests/cases/sdc_readback_bad.expect)
	$(call checks_run_bad,DESIGN=frx_lane BUILD_DIR=$(CHECKS_LANE_DIR) PARTITION_DIR=$(CHECKS_BUILD) HANDOFF_DEF=$(LANE_FINAL_DEF) \
	    HANDOFF_SPEF=$(CHECKS_BUILD)/frx_lane HANDOFF_STEP=check HANDOFF_CORNERS="slow fast" HANDOFF_MODE=func \
	    HANDOFF_SDC_FILES="$(CHECKS_BUILD)/bad/frx_lane_func.sdc" HANDOFF_MIN_SLACK=10.0 \
	    HANDOFF_FIGURES=$(CHECKS_BUILD)/bad/sdc_readback.figures env -u SIGNOFF_MODE $(CHECKS_TIMER) flow/handoff/constraints.tcl, \
	    $(CHECKS_BUILD)/bad/sdc_readback_slack.log,tests/cases/sdc_readback_slack_bad.expect)

# Liberty check on its bad input: the built slow Liberty held to a core_clk period 1 ns short
liberty-period-bad: $(HANDOFF_REPORTS)/liberty_frx_top_slow.txt
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/liberty_ports.py --liberty $(HANDOFF)/frx_top_slow.lib \
	    --routed $(HANDOFF_WORK)/ports_routed_slow.csv --model $(HANDOFF_WORK)/ports_liberty_slow.csv \
	    --plain $(HANDOFF_WORK)/ports_liberty_plain_slow.csv --limit-ps $(HANDOFF_LIBERTY_LIMIT_slow) \
	    --max-period core_clk=$(shell python3 -c "print($(CORE_PERIOD) - 1.0)") --report $(CHECKS_BUILD)/bad/liberty_period.txt, \
	    $(CHECKS_BUILD)/bad/liberty_period.log,tests/cases/liberty_period_bad.expect)

# Abstract comparison on its bad input: the top's abstract written from the pin table, with pins moved
LEF_PINS_BAD := $(CHECKS_BUILD)/bad/lef_pins

lef-pins-bad:
	@mkdir -p $(LEF_PINS_BAD)
	$(CHECKS_PYTHON) tests/cases/lef_pins_bad.py $(HANDOFF_PINS) $(LEF_PINS_BAD)/frx_top_bad.lef
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/lef_compare.py --design frx_top --table $(HANDOFF_PINS) \
	    --lef $(LEF_PINS_BAD)/frx_top_bad.lef --source tests/cases/lef_pins_bad.py --report $(LEF_PINS_BAD)/report.txt, \
	    $(CHECKS_BUILD)/bad/lef_pins.log,tests/cases/lef_pins_bad.expect)

# Spare inventory on its bad input: two lane clusters with a misnamed spare, a missing kind, an overloaded tie net and a flop off its clock
spare-inventory-bad:
	$(call checks_run_bad,$(CHECKS_PYTHON) scripts/spare_inventory.py --def tests/cases/spare_inventory_bad.def \
	    --settings tests/cases/spare_inventory_bad_settings.tcl --liberty $(HANDOFF_TYP_LIBERTY) \
	    --report $(CHECKS_BUILD)/bad/spare_inventory.txt, \
	    $(CHECKS_BUILD)/bad/spare_inventory.log,tests/cases/spare_inventory_bad.expect)

# Layer comparison on its bad inputs: the base GDS against itself, and against a copy with a contact added
GDS_LAYERS_BAD := $(CHECKS_BUILD)/bad/gds_layers

gds-layers-bad:
	@test -n "$(CHECKS_KLAYOUT_PYTHON)" || { echo "FAIL setup: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(call checks_run_bad,$(CHECKS_KLAYOUT_PYTHON) flow/handoff/gds_layers.py --base $(HANDOFF_BASE)/final.gds \
	    --changed $(HANDOFF_BASE)/final.gds --top frx_top --layers $(HANDOFF_LAYER_TABLE) --report $(GDS_LAYERS_BAD)/same.txt, \
	    $(CHECKS_BUILD)/bad/gds_layers_same.log,tests/cases/gds_layers_same.expect)
	$(CHECKS_KLAYOUT_PYTHON) tests/cases/gds_layers_bad.py $(HANDOFF_BASE)/final.gds frx_top Cont $(GDS_LAYERS_BAD)/frx_top_cont.gds
	$(call checks_run_bad,$(CHECKS_KLAYOUT_PYTHON) flow/handoff/gds_layers.py --base $(HANDOFF_BASE)/final.gds \
	    --changed $(GDS_LAYERS_BAD)/frx_top_cont.gds --top frx_top --layers $(HANDOFF_LAYER_TABLE) --report $(GDS_LAYERS_BAD)/cont.txt, \
	    $(CHECKS_BUILD)/bad/gds_layers_cont.log,tests/cases/gds_layers_cont.expect)

# Scan chain comparison on its bad input: the base top with a spare flop taken out of its chain
scan-chains-bad:
	$(CHECKS_PYTHON) tests/cases/scan_chains_bad.py $(HANDOFF_BASE)/9_eco.v $(CHECKS_BUILD)/bad/scan_chains/frx_top.v
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/scan_chains.py --top frx_top --liberty $(CHECKS_LIBERTY) \
	    --netlists $(HANDOFF_LANE)/9_eco.v $(CHECKS_BUILD)/bad/scan_chains/frx_top.v --base $(HANDOFF_LANE)/9_eco.v \
	    $(HANDOFF_BASE)/9_eco.v --spare-prefix top_spare --report $(CHECKS_BUILD)/bad/scan_chains/report.txt, \
	    $(CHECKS_BUILD)/bad/scan_chains.log,tests/cases/scan_chains_bad.expect)

# Power tables on their bad inputs: a lane whose clock buffer _0412_ is named
# as logic, its instance table cut inside the last line, and its report
# without the power check
POWER_TABLE_BAD := $(CHECKS_BUILD)/bad/power_table

handoff-power-bad:
	$(CHECKS_PYTHON) tests/cases/power_table_bad.py tests/cases/power_table_bad_lane.json tests/cases/power_table_bad_lane.tsv \
	    $(POWER_TABLE_BAD)
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/power_table.py --reference $(POWER_REFERENCE) $(POWER_TABLE_BAD)/misplaced, \
	    $(CHECKS_BUILD)/bad/power_table_misplaced.log,tests/cases/power_table_misplaced.expect)
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/power_table.py --reference $(POWER_REFERENCE) $(POWER_TABLE_BAD)/truncated, \
	    $(CHECKS_BUILD)/bad/power_table_truncated.log,tests/cases/power_table_truncated.expect)
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/power_table.py --reference $(POWER_REFERENCE) $(POWER_TABLE_BAD)/no_power, \
	    $(CHECKS_BUILD)/bad/power_table_no_power.log,tests/cases/power_table_no_power.expect)

CHECKS_BAD += lef-pins spare-inventory gds-layers scan-chains liberty-period handoff-power power-reorder

# Reorder power on its bad inputs: the lane's report of the workload run, a
# power check that failed on too few annotated pins, a run that left no
# report, a top that counts its lanes at another figure than the lane run's,
# a top whose total is not its instances' and names no lane figure, and a
# lane configuration that sets the workload already
POWER_REORDER_BAD := $(CHECKS_BUILD)/bad/power_reorder
power_reorder_bad = $(call checks_run_bad,$(call power_reorder_summary,$(1)),$(CHECKS_BUILD)/bad/power_reorder_$(2).log,tests/cases/power_reorder_$(2).expect)

power-reorder-bad:
	@rm -rf $(POWER_REORDER_BAD)
	$(CHECKS_PYTHON) tests/cases/power_reorder_bad.py tests/cases/power_table_bad_lane.json tests/cases/power_table_bad_lane.tsv \
	    signoff/frx_lane.toml $(POWER_REORDER_BAD)
	$(call power_reorder_bad,--level frx_lane=$(POWER_REORDER_BAD)/workload,workload)
	$(call power_reorder_bad,--level frx_lane=$(POWER_REORDER_BAD)/failed,failed)
	$(call power_reorder_bad,--level frx_lane=$(POWER_REORDER_BAD)/missing,missing)
	$(call power_reorder_bad,--level frx_lane=$(POWER_REORDER_BAD)/lane --level frx_top=$(POWER_REORDER_BAD)/top,lanes)
	$(call power_reorder_bad,--level frx_lane=$(POWER_REORDER_BAD)/lane --level frx_top=$(POWER_REORDER_BAD)/silent,silent)
	$(call checks_run_bad,$(CHECKS_PYTHON) flow/handoff/workload_config.py --workload $(POWER_REORDER_RUN) \
	    --out $(POWER_REORDER_BAD)/config $(POWER_REORDER_BAD)/frx_lane.toml,$(CHECKS_BUILD)/bad/power_reorder_config.log,\
	    tests/cases/power_reorder_config.expect)
