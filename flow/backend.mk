# Lane physical flow from the clock tree to the hand-off views

ifndef LANE_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

PYTHON_KLAYOUT ?= $(PYTHON_EXE)

.PHONY: lane-cts lane-route lane-final lane-gds lane-views FORCE

FORCE:

# Record the content of a stage's inputs
# A stage depends on this stamp, which changes only when a hash does, so the
# stage reruns when an input changes and not when it is only rewritten.
define stage_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

LANE_STAGE_COMMON := $(KIT_VIEWS) flow/frx_lane/settings.tcl $(LANE_SDC)

# Clock tree, timing and hold repair
$(LANE_BUILD)/6_cts.inputs: FORCE | $(LANE_BUILD)/5_stitch.odb
	$(call stage_inputs,$(LANE_BUILD)/5_stitch.odb $(LANE_STAGE_COMMON) flow/frx_lane/cts.tcl)

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/6_cts.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/cts.tcl,$(LANE_BUILD)/logs/6_cts.log)

# Global route, antenna repair and detailed route
$(LANE_BUILD)/7_route.inputs: FORCE | $(LANE_BUILD)/6_cts.odb
	$(call stage_inputs,$(LANE_BUILD)/6_cts.odb $(LANE_STAGE_COMMON) flow/frx_lane/route.tcl)

$(LANE_BUILD)/7_route.odb: $(LANE_BUILD)/7_route.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/route.tcl,$(LANE_BUILD)/logs/7_route.log)

# Fill, final database, DEF and netlist
$(LANE_BUILD)/8_final.inputs: FORCE | $(LANE_BUILD)/7_route.odb
	$(call stage_inputs,$(LANE_BUILD)/7_route.odb $(LANE_STAGE_COMMON) flow/frx_lane/finish.tcl)

$(LANE_BUILD)/8_final.odb: $(LANE_BUILD)/8_final.inputs
	$(call run_stage,$(LANE_ENV),flow/frx_lane/finish.tcl,$(LANE_BUILD)/logs/8_final.log)

# Sign-off reads the final layout under a fixed name
$(LANE_BUILD)/final.def: $(LANE_BUILD)/8_final.odb
	cp $(LANE_BUILD)/8_final.def $@

# GDS merge
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/gds.py
	@test -n "$(PYTHON_KLAYOUT)" || { echo "PYTHON_EXE is not set: it names the Python that has the klayout module"; exit 1; }
	@echo "Running flow/gds.py"
	@bash -o pipefail -c 'DESIGN=frx_lane MEMORY_MASTERS="RM_IHPSG13_2P_256x32_c2_bm_bist" \
	    $(PYTHON_KLAYOUT) flow/gds.py $(LANE_BUILD)/final.def $@ 2>&1 | tee $(LANE_BUILD)/logs/9_gds.log'

# Abstract and one timing view per corner, each corner in a session of its own
# They go to a folder of their own, apart from the placed abstract that the
# top's floorplan starts from.
$(LANE_BUILD)/views/views.inputs: FORCE | $(LANE_BUILD)/8_final.odb
	$(call stage_inputs,$(LANE_BUILD)/8_final.odb $(LANE_STAGE_COMMON) flow/frx_lane/views.tcl)

$(LANE_BUILD)/views/views.done: $(LANE_BUILD)/views/views.inputs
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=abstract $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_abstract.log)
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=slow $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_view_slow.log)
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=typ $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_view_typ.log)
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=fast $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_view_fast.log)
	@touch $@

lane-cts: $(LANE_BUILD)/6_cts.odb
lane-route: $(LANE_BUILD)/7_route.odb
lane-final: $(LANE_BUILD)/final.def
lane-gds: $(LANE_BUILD)/final.gds
lane-views: $(LANE_BUILD)/views/views.done
