# ==============================================================================
#  flow.mk : implementation flow from RTL to GDS
# ==============================================================================
# make -f flow/flow.mk synth | floorplan | place | cts | route | final
# Each stage reruns only when the content of its inputs changes (flow/stage.sh).

THREADS         ?= 8
PYTHON          ?= python3
DESIGN          ?= gerenuk_cpe
FLOW_DIR        ?= build/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
CLOCK_PERIOD_PS ?= 1000

# RTL from design.json, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
RTL_INC   ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'))

export THREADS DESIGN FLOW_DIR PLATFORM_DIR CLOCK_PERIOD_PS RTL_FILES RTL_INC

STAGE    := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
COMMON   := flow/load.tcl flow/settings.tcl
FLOW_SDC := constraints/func.sdc constraints/flow.sdc

.PHONY: synth floorplan global_place place place_reports cts route final flow-clean

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------
synth:
	@mkdir -p $(FLOW_DIR)/reports
	@$(STAGE) synth $(FLOW_DIR) $(RTL_FILES) flow/synth.tcl -- \
	    sh -c 'yosys -c flow/synth.tcl && $(OPENROAD) flow/synth_report.tcl'

floorplan: synth
	@$(STAGE) floorplan $(FLOW_DIR) $(FLOW_DIR)/1_synth.v $(COMMON) \
	    flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl flow/lane_slots.tcl -- \
	    $(OPENROAD) flow/floorplan.tcl

global_place: floorplan
	@$(STAGE) global_place $(FLOW_DIR) $(FLOW_DIR)/2_floorplan.odb $(COMMON) $(FLOW_SDC) \
	    flow/global_place.tcl flow/scan_stitch.tcl -- \
	    $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) place $(FLOW_DIR) $(FLOW_DIR)/3_1_global.odb $(COMMON) $(FLOW_SDC) flow/place.tcl -- \
	    $(OPENROAD) flow/place.tcl
	@$(MAKE) -f flow/flow.mk --no-print-directory place_reports

place_reports:
	@$(STAGE) place_func $(FLOW_DIR) $(FLOW_DIR)/3_place.odb $(COMMON) constraints/func.sdc flow/report.tcl -- \
	    env STAGE=3_place MODE=func $(OPENROAD) flow/report.tcl
	@$(STAGE) place_shift $(FLOW_DIR) $(FLOW_DIR)/3_place.odb $(COMMON) constraints/shift.sdc flow/report.tcl -- \
	    env STAGE=3_place MODE=shift $(OPENROAD) flow/report.tcl

cts: place
	@$(STAGE) cts $(FLOW_DIR) $(FLOW_DIR)/3_place.odb $(COMMON) $(FLOW_SDC) flow/cts.tcl -- \
	    $(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) route $(FLOW_DIR) $(FLOW_DIR)/4_cts.odb $(COMMON) $(FLOW_SDC) flow/route.tcl -- \
	    $(OPENROAD) flow/route.tcl

final: route
	@$(STAGE) final $(FLOW_DIR) $(FLOW_DIR)/5_route.odb $(COMMON) $(FLOW_SDC) flow/final.tcl -- \
	    sh -c '$(OPENROAD) flow/final.tcl && QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py \
	        -rd def=$(FLOW_DIR)/6_final.def -rd out=$(FLOW_DIR)/6_final.gds -rd platform=$(PLATFORM_DIR)'

flow-clean:
	rm -rf $(FLOW_DIR)
