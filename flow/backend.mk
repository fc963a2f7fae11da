# Lane physical flow from the clock tree to the hand-off views

ifndef LANE_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

PYTHON_KLAYOUT ?= $(PYTHON_EXE)

.PHONY: lane-cts lane-route lane-eco lane-final lane-gds lane-views

LANE_STAGE_COMMON := $(KIT_VIEWS) flow/frx_lane/settings.tcl $(LANE_SDC)

# Clock tree, timing and hold repair
$(LANE_BUILD)/6_cts.inputs: FORCE | $(LANE_BUILD)/5_stitch.odb
	$(call stage_inputs,$(LANE_BUILD)/5_stitch.odb $(LANE_STAGE_COMMON) $(SPARE_FLOW) flow/frx_lane/cts.tcl)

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

# Setup and hold ECO on the routed database
$(LANE_BUILD)/9_eco.inputs: FORCE | $(LANE_BUILD)/8_final.odb
	$(call stage_inputs,$(LANE_BUILD)/8_final.odb $(LANE_STAGE_COMMON) flow/eco.tcl)

$(LANE_BUILD)/9_eco.odb: $(LANE_BUILD)/9_eco.inputs
	$(call run_stage,$(LANE_ENV),flow/eco.tcl,$(LANE_BUILD)/logs/9_eco.log)

# Sign-off reads the final layout under a fixed name
$(LANE_BUILD)/final.def: $(LANE_BUILD)/9_eco.odb
	cp $(LANE_BUILD)/9_eco.def $@

# GDS merge
$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/gds.py
	@test -n "$(PYTHON_KLAYOUT)" || { echo "PYTHON_EXE is not set: it names the Python that has the klayout module"; exit 1; }
	@echo "Running flow/gds.py"
	@bash -o pipefail -c 'DESIGN=frx_lane MEMORY_MASTERS="RM_IHPSG13_2P_256x32_c2_bm_bist" \
	    $(PYTHON_KLAYOUT) flow/gds.py $(LANE_BUILD)/final.def $@ 2>&1 | tee $(LANE_BUILD)/logs/9_gds.log'

# Abstract and one timing view per corner, each corner in a session of its own
# They go to a folder of their own, apart from the placed abstract that the
# top's floorplan starts from.
$(LANE_BUILD)/views/views.inputs: FORCE | $(LANE_BUILD)/9_eco.odb
	$(call stage_inputs,$(LANE_BUILD)/9_eco.odb $(LANE_STAGE_COMMON) flow/frx_lane/views.tcl)

$(LANE_BUILD)/views/views.done: $(LANE_BUILD)/views/views.inputs
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=abstract $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_abstract.log)
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=slow $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_view_slow.log)
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=typ $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_view_typ.log)
	$(call run_stage,SDC_NO_DRIVERS=1 VIEW_CORNER=fast $(LANE_ENV),flow/frx_lane/views.tcl,$(LANE_BUILD)/logs/10_view_fast.log)
	@touch $@

lane-cts: $(LANE_BUILD)/6_cts.odb
lane-route: $(LANE_BUILD)/7_route.odb
lane-eco: $(LANE_BUILD)/9_eco.odb
lane-final: $(LANE_BUILD)/final.def
lane-gds: $(LANE_BUILD)/final.gds
lane-views: $(LANE_BUILD)/views/views.done

# Top physical flow from the clock tree to the GDS
# From the clock tree on, the top reads the lane's final abstract and one
# timing view per corner, through a link to the lane's views folder.
TOP_PARTITIONS := $(TOP_BUILD)/partitions
TOP_FINAL_ENV := EXTRACTOR="$(EXTRACTOR)" DESIGN=frx_top BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) PARTITION_DIR=$(TOP_PARTITIONS)
TOP_FINAL_VIEWS := $(addprefix $(LANE_BUILD)/views/frx_lane,.lef _slow.lib _typ.lib _fast.lib _insertion.tcl)
TOP_STAGE_COMMON := $(KIT_VIEWS) flow/frx_top/settings.tcl $(TOP_SDC) $(TOP_FINAL_VIEWS)
TOP_MEMORIES := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

.PHONY: top-cts top-route top-eco top-final top-gds layout

$(TOP_PARTITIONS)/frx_lane: | $(LANE_BUILD)/views/views.done
	@mkdir -p $(@D)
	ln -sfn $(abspath $(LANE_BUILD)/views) $@

# Clock trunk and leaves, timing and hold repair
$(TOP_BUILD)/6_cts.inputs: FORCE | $(TOP_BUILD)/5_stitch.odb $(LANE_BUILD)/views/views.done $(TOP_PARTITIONS)/frx_lane
	$(call stage_inputs,$(TOP_BUILD)/5_stitch.odb $(TOP_STAGE_COMMON) $(SPARE_FLOW) flow/frx_top/clocks.tcl flow/frx_top/cts.tcl)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.inputs
	$(call run_stage,$(TOP_FINAL_ENV),flow/frx_top/cts.tcl,$(TOP_BUILD)/logs/6_cts.log)

# Lane edge diodes, global route, antenna repair and detailed route
$(TOP_BUILD)/7_route.inputs: FORCE | $(TOP_BUILD)/6_cts.odb
	$(call stage_inputs,$(TOP_BUILD)/6_cts.odb $(TOP_STAGE_COMMON) flow/frx_top/route.tcl)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.inputs
	$(call run_stage,$(TOP_FINAL_ENV),flow/frx_top/route.tcl,$(TOP_BUILD)/logs/7_route.log)

# Fill, final database, DEF and netlist
$(TOP_BUILD)/8_final.inputs: FORCE | $(TOP_BUILD)/7_route.odb
	$(call stage_inputs,$(TOP_BUILD)/7_route.odb $(TOP_STAGE_COMMON) flow/frx_top/clocks.tcl flow/frx_top/finish.tcl)

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/8_final.inputs
	$(call run_stage,$(TOP_FINAL_ENV),flow/frx_top/finish.tcl,$(TOP_BUILD)/logs/8_final.log)

# Setup and hold ECO on the routed database
$(TOP_BUILD)/9_eco.inputs: FORCE | $(TOP_BUILD)/8_final.odb
	$(call stage_inputs,$(TOP_BUILD)/8_final.odb $(TOP_STAGE_COMMON) flow/eco.tcl)

$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/9_eco.inputs
	$(call run_stage,$(TOP_FINAL_ENV),flow/eco.tcl,$(TOP_BUILD)/logs/9_eco.log)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/9_eco.odb
	cp $(TOP_BUILD)/9_eco.def $@

# GDS merge with the lane's GDS and the SRAMs
$(TOP_BUILD)/9_gds.inputs: FORCE | $(TOP_BUILD)/final.def $(LANE_BUILD)/final.gds
	$(call stage_inputs,$(TOP_BUILD)/final.def $(LANE_BUILD)/final.gds $(LANE_BUILD)/views/frx_lane.lef flow/gds.py flow/frx_top/gds.py)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/9_gds.inputs
	@test -n "$(PYTHON_KLAYOUT)" || { echo "PYTHON_EXE is not set: it names the Python that has the klayout module"; exit 1; }
	@echo "Running flow/frx_top/gds.py"
	@bash -o pipefail -c 'DESIGN=frx_top MEMORY_MASTERS="$(TOP_MEMORIES)" \
	    BLOCK_LEFS="$(LANE_BUILD)/views/frx_lane.lef" BLOCK_GDS="$(LANE_BUILD)/final.gds" \
	    $(PYTHON_KLAYOUT) flow/frx_top/gds.py $(TOP_BUILD)/final.def $@ 2>&1 | tee $(TOP_BUILD)/logs/9_gds.log'

top-cts: $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-final: $(TOP_BUILD)/final.def
top-gds: $(TOP_BUILD)/final.gds

# Hold cells of the top by the pins they delay, and its scan links by clock branch
.PHONY: top-hold-classes
TOP_HOLD_LEFS := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach memory,$(TOP_MEMORIES),$(KIT_REFS)/sg13g2_sram/lef/$(memory).lef) $(LANE_BUILD)/views/frx_lane.lef

$(TOP_BUILD)/hold_classes.txt: $(TOP_BUILD)/9_eco.odb scripts/hold_classes.py
	python3 scripts/hold_classes.py $(addprefix --lef ,$(TOP_HOLD_LEFS)) \
	    --stage 6_cts=$(TOP_BUILD)/6_cts.def --stage 7_route=$(TOP_BUILD)/7_route.def --report $@ $(TOP_BUILD)/9_eco.def

top-hold-classes: $(TOP_BUILD)/hold_classes.txt

# Pictures for the documents
# flow/gds_picture.py draws them from each level's final GDS and DEF. The PNGs
# in doc/images are generated files that are committed, so a new layout
# rewrites them and they go in with it.
.PHONY: layout-pictures
PICTURE_LANE_DIR ?= $(LANE_BUILD)
PICTURE_TOP_DIR ?= $(TOP_BUILD)
PICTURE_MEMORY_LEFS := $(foreach memory,$(TOP_MEMORIES),$(KIT_REFS)/sg13g2_sram/lef/$(memory).lef)
PICTURE_FLAGS := --width 640 $(addprefix --memory ,$(TOP_MEMORIES)) $(addprefix --lef ,$(PICTURE_MEMORY_LEFS))

doc/images/frx_lane.png: $(PICTURE_LANE_DIR)/final.gds $(PICTURE_LANE_DIR)/final.def flow/gds_picture.py
	@test -n "$(PYTHON_KLAYOUT)" || { echo "PYTHON_EXE is not set: it names the Python that has the klayout module"; exit 1; }
	$(PYTHON_KLAYOUT) flow/gds_picture.py $(PICTURE_FLAGS) --spare 'lane_spare_c*' --gds $(PICTURE_LANE_DIR)/final.gds \
	    --def $(PICTURE_LANE_DIR)/final.def --png $@

doc/images/frx_top.png: $(PICTURE_TOP_DIR)/final.gds $(PICTURE_TOP_DIR)/final.def $(PICTURE_LANE_DIR)/views/frx_lane.lef flow/gds_picture.py
	@test -n "$(PYTHON_KLAYOUT)" || { echo "PYTHON_EXE is not set: it names the Python that has the klayout module"; exit 1; }
	$(PYTHON_KLAYOUT) flow/gds_picture.py $(PICTURE_FLAGS) --spare 'top_spare_c*' --partition frx_lane --lef $(PICTURE_LANE_DIR)/views/frx_lane.lef \
	    --gds $(PICTURE_TOP_DIR)/final.gds --def $(PICTURE_TOP_DIR)/final.def --png $@

layout-pictures: doc/images/frx_lane.png doc/images/frx_top.png

# Both levels to GDS, the lane views that the top's sign-off reads, and the pictures
layout: lane-views lane-gds top-gds layout-pictures
