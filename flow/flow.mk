# ==============================================================================
#  flow.mk : implementation flow from RTL to GDS
# ==============================================================================
# make -f flow/flow.mk synth | floorplan | global_place | stitch | place | cts | grt | sram_clock | route | antenna | final
# Each stage reruns only when the content of its inputs changes (flow/stage.sh).

THREADS         ?= 8
PYTHON          ?= python3
DESIGN          ?= gerenuk_cpe
FLOW_DIR        ?= build/flow
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
CLOCK_PERIOD_PS ?= 1000
# Empty keeps flow/settings.tcl's choice; CI sets 0
PLACE_TIMING_DRIVEN ?=

# RTL from design.json, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
RTL_INC   ?= $(if $(wildcard design.json),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))'))

export THREADS DESIGN FLOW_DIR PLATFORM_DIR CLOCK_PERIOD_PS RTL_FILES RTL_INC

STAGE    := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
COMMON   := flow/load.tcl flow/settings.tcl
FLOW_SDC := constraints/func.sdc constraints/flow.sdc

.PHONY: synth floorplan global_place stitch place cts grt sram_clock route antenna routed eco final flow-clean \
        place_reports cts_reports grt_reports final_reports reports views views-update

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------
synth:
	@mkdir -p $(FLOW_DIR)/reports
	@$(STAGE) synth $(FLOW_DIR) $(RTL_FILES) flow/synth.tcl -- \
	    sh -c 'yosys -c flow/synth.tcl && $(OPENROAD) flow/synth_report.tcl'

floorplan: synth
	@$(STAGE) floorplan $(FLOW_DIR) $(FLOW_DIR)/1_synth.v $(COMMON) \
	    flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl flow/pdn.tcl flow/lane_slots.tcl flow/north_slots.tcl -- \
	    $(OPENROAD) flow/floorplan.tcl

global_place: floorplan
	@$(STAGE) global_place $(FLOW_DIR) $(FLOW_DIR)/2_floorplan.odb $(COMMON) $(FLOW_SDC) \
	    flow/global_place.tcl -- \
	    env PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) $(OPENROAD) flow/global_place.tcl

# Scan stitching is a stage of its own, so that a change to the chains does
# not repeat global placement.
stitch: global_place
	@$(STAGE) stitch $(FLOW_DIR) $(FLOW_DIR)/3_1_global.odb $(COMMON) flow/stitch.tcl flow/scan_stitch.tcl -- \
	    $(OPENROAD) flow/stitch.tcl

place: stitch
	@$(STAGE) place $(FLOW_DIR) $(FLOW_DIR)/3_2_stitch.odb $(COMMON) $(FLOW_SDC) flow/place.tcl -- \
	    $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) cts $(FLOW_DIR) $(FLOW_DIR)/3_place.odb $(COMMON) $(FLOW_SDC) flow/cts.tcl -- \
	    $(OPENROAD) flow/cts.tcl

grt: cts
	@$(STAGE) grt $(FLOW_DIR) $(FLOW_DIR)/4_cts.odb $(COMMON) $(FLOW_SDC) constraints/shift.sdc flow/grt.tcl flow/route_layers.tcl -- \
	    $(OPENROAD) flow/grt.tcl

# The detailed router runs with jemalloc in place of the C library's malloc.
# With the C library's malloc the router's resident size only grew, to the
# machine's 48 GiB in run close-1; with jemalloc it falls again as the
# workers free their memory. Run mem-probe (record mem-probe): both peaked
# near 30 GB in the first 30% of the first pass (30.2 GB against 33.4 GB);
# at 30%, with the same violation count, the router held 7.9 GB with
# jemalloc against 32.4 GB without. Debian package libjemalloc2.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
# The SRAM clock pins leave the flops' leaf nets for leaf buffers of their
# own, on the global route (flow/sram_clock.tcl).
sram_clock: grt
	@$(STAGE) sram_clock $(FLOW_DIR) $(FLOW_DIR)/5_1_grt.odb $(COMMON) flow/sram_clock.tcl flow/route_layers.tcl -- \
	    $(OPENROAD) flow/sram_clock.tcl

route: sram_clock
	@test -r $(ROUTE_MALLOC) || { echo "route: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)" >&2; exit 2; }
	@$(STAGE) route $(FLOW_DIR) $(FLOW_DIR)/5_1_sram_clock.odb $(COMMON) flow/route.tcl -- \
	    env LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD) flow/route.tcl

antenna: route
	@$(STAGE) antenna $(FLOW_DIR) $(FLOW_DIR)/5_route.odb $(COMMON) flow/antenna.tcl -- \
	    $(OPENROAD) flow/antenna.tcl

# The routed database: after antenna repair, or straight from the router with
# ANT=0.
ifeq ($(ANT),0)
ROUTE_OUT := 5_route
routed: route
else
ROUTE_OUT := 5_2_antenna
routed: antenna
endif
export ROUTE_OUT

# Timing ECO on the routed database (flow/eco.tcl): threshold swaps alone,
# so that no cell moves and no wire changes. The final database is built
# from it; make ECO=0 final builds it from the routed database directly.
# The ECO that inserted buffers and rerouted their nets did not converge in
# runs clean-2 and eco-1 (records clean-2 and eco-1).
ECO ?= 1
eco: routed
	@$(STAGE) eco $(FLOW_DIR) $(FLOW_DIR)/$(ROUTE_OUT).odb $(COMMON) $(FLOW_SDC) constraints/shift.sdc flow/eco.tcl flow/eco_apply.tcl flow/rvt_libs.tcl -- \
	    sh -c 'env ROUTE_OUT=$(ROUTE_OUT) $(OPENROAD) flow/eco.tcl && env ROUTE_OUT=$(ROUTE_OUT) $(OPENROAD) flow/eco_apply.tcl'

ifeq ($(ECO),1)
ROUTED := 5_3_eco
final: eco
else
ROUTED := $(ROUTE_OUT)
final: routed
endif
export ROUTED

final:
	@$(STAGE) final $(FLOW_DIR) $(FLOW_DIR)/$(ROUTED).odb $(COMMON) $(FLOW_SDC) flow/final.tcl flow/gds.py -- \
	    sh -c 'env ROUTED=$(ROUTED) $(OPENROAD) flow/final.tcl && QT_QPA_PLATFORM=offscreen klayout -zz -r flow/gds.py \
	        -rd def=$(FLOW_DIR)/6_final.def -rd out=$(FLOW_DIR)/6_final.gds -rd platform=$(PLATFORM_DIR)'

# Hand-off views: Liberty at SS and at FF from sessions of their own, then LEF,
# netlist, SPEF, SDC and GDS
VIEWS_DIR ?= build/views
export VIEWS_DIR

# The shift session reads the SPEF of the SS session. The LEF and both
# Liberty models are committed under views/; sign-off holds them equal to the
# views just built, and make views-update renews them after a change.
views: final
	@mkdir -p $(VIEWS_DIR)
	@$(STAGE) views_ss $(FLOW_DIR) $(FLOW_DIR)/6_final.odb $(COMMON) constraints/func.sdc flow/views.tcl flow/rvt_libs.tcl -- \
	    env CORNER=ss VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl
	@$(STAGE) views_ff $(FLOW_DIR) $(FLOW_DIR)/6_final.odb $(COMMON) constraints/func.sdc flow/views.tcl flow/rvt_libs.tcl -- \
	    env CORNER=ff VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl
	@$(STAGE) views_shift $(FLOW_DIR) $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/$(DESIGN)_ss.spef $(COMMON) \
	    constraints/shift.sdc flow/views.tcl flow/rvt_libs.tcl -- \
	    env CORNER=ss MODE=shift VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl
	cp $(FLOW_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds

views-update: views
	@mkdir -p views
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ff.lib views/

# ------------------------------------------------------------------------------
#  Timing reports
# ------------------------------------------------------------------------------
# $(call stage_reports,STAGE,CHECKPOINT): setup, hold and north ports in both modes
define stage_reports
	@$(STAGE) $(1)_func $(FLOW_DIR) $(FLOW_DIR)/$(2).odb $(COMMON) constraints/func.sdc flow/report.tcl flow/rvt_libs.tcl -- \
	    env STAGE=$(2) MODE=func $(OPENROAD) flow/report.tcl
	@$(STAGE) $(1)_shift $(FLOW_DIR) $(FLOW_DIR)/$(2).odb $(COMMON) constraints/shift.sdc flow/report.tcl flow/rvt_libs.tcl -- \
	    env STAGE=$(2) MODE=shift $(OPENROAD) flow/report.tcl
endef

# Reports are targets of their own, so that make -j runs them beside the
# next stage.
place_reports: place
	$(call stage_reports,place,3_place)

cts_reports: cts
	$(call stage_reports,cts,4_cts)

grt_reports: grt
	$(call stage_reports,grt,5_1_grt)

final_reports: final
	$(call stage_reports,final,6_final)

reports: place_reports cts_reports grt_reports final_reports

flow-clean:
	rm -rf $(FLOW_DIR)
