# ---------------------------------------------------------------------------
# Makefile   Fraser-RQD build: set-up, synthesis, layout and checks
# ---------------------------------------------------------------------------

FLOW_HOME       ?= /opt/orfs/flow
KIT_DIR         := $(FLOW_HOME)/platforms/asap7
NUM_CORES       ?= 8
PYTHON          ?= python3

include tools/tools.mk

BUILD           := build
ENGINE_BUILD    := $(BUILD)/rqd_engine
TOP_BUILD       := $(BUILD)/fraser_rqd
SIGNOFF_OUT     ?= $(BUILD)/signoff

# RTL files of a design description, without the simulation models
rtl_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("sim/")))' $(1)))

ENGINE_RTL      = $(call rtl_files,designs/rqd_engine.json)
TOP_RTL         = $(call rtl_files,design.json)

MACRO_LIBS      := $(KIT_DIR)/lib/NLDM/fakeram7_64x256.lib $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib

.PHONY: all ci setup synth-engine floorplan-engine place-engine picture-engine synth-top \
        early-engine early-top check-floorplan bench test-model equiv-engine clean-engine \
        cts-engine grt-engine route-engine abstract-engine signoff-engine signoff

all: place-engine

# Every landing: bench with coverage and mutants, the model's and the own
# checks' tests, the partition through placement with its floorplan, scan
# and spare checks and equivalence, and the early sign-off of both levels.
ci: bench test-model test-checks place-engine check-floorplan check-spares-engine early-engine equiv-engine early-top

# ===========================================================================
# Technology set-up
# ===========================================================================

# The set-up script rewrites a file only where its content changes, and
# its run is marked by a stamp of its own; a stage that reads a set-up file
# is therefore redone only when that file's content changed.
$(BUILD)/tech/%/setup.stamp: setup/tech_setup.py
	$(PYTHON) setup/tech_setup.py --platform-dir $(KIT_DIR) --level $* --out $(BUILD)/tech/$*
	touch $@

.PRECIOUS: $(BUILD)/tech/%/setup.stamp

$(BUILD)/tech/%/setup.mk $(BUILD)/tech/%/layer_rc.tcl $(BUILD)/tech/%/margins.tcl $(BUILD)/tech/%/dont_use.txt $(BUILD)/tech/%/clock_rc.tcl \
$(BUILD)/tech/%/libs_slow.txt $(BUILD)/tech/%/libs_fast.txt $(BUILD)/tech/%/setup.json: $(BUILD)/tech/%/setup.stamp
	@test -f $@

# what synthesis reads of a level's set-up, and what the layout stages read
setup_synth  = $(BUILD)/tech/$(1)/libs_slow.txt $(BUILD)/tech/$(1)/dont_use.txt
setup_layout = $(BUILD)/tech/$(1)/setup.mk $(BUILD)/tech/$(1)/layer_rc.tcl $(BUILD)/tech/$(1)/margins.tcl
setup_grt    = $(BUILD)/tech/$(1)/clock_rc.tcl flow/scripts/grt_estimate.tcl flow/scripts/clock_estimate.py

setup: $(BUILD)/tech/rqd_engine/setup.mk $(BUILD)/tech/fraser_rqd/setup.mk

# ===========================================================================
# Engine partition: synthesis
# ===========================================================================

ENGINE_NETLIST  := $(ENGINE_BUILD)/synth/rqd_engine.v

# Synthesis reads a copy of the RTL taken at its start, which equivalence
# later proves the layout against, so an RTL edit in between is never mixed in.
ENGINE_SNAPSHOT  = $(addprefix $(ENGINE_BUILD)/synth/rtl/,$(ENGINE_RTL))

$(ENGINE_NETLIST): $(wildcard designs/rqd_engine.json) $(ENGINE_RTL) constraints/rqd_engine_func.sdc tools/synth.tcl \
                   $(call setup_synth,rqd_engine)
	rm -rf $(ENGINE_BUILD)/synth/rtl
	mkdir -p $(ENGINE_BUILD)/synth/rtl
	cp --parents $(ENGINE_RTL) $(ENGINE_BUILD)/synth/rtl/
	$(call synthesize,rqd_engine,constraints/rqd_engine_func.sdc,$(BUILD)/tech/rqd_engine,$(ENGINE_BUILD)/synth,$(MACRO_LIBS),,$(ENGINE_SNAPSHOT)) \
	    > $(ENGINE_BUILD)/synth/synth.log 2>&1 || (tail -40 $(ENGINE_BUILD)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ENGINE_BUILD)/synth/synth.log

synth-engine: $(ENGINE_NETLIST)

# ===========================================================================
# Engine partition: floorplan and placement
# ===========================================================================

$(ENGINE_BUILD)/floorplan/floorplan.mk: $(ENGINE_NETLIST) flow/rqd_engine/floorplan.py
	$(PYTHON) flow/rqd_engine/floorplan.py --netlist $(ENGINE_NETLIST) --platform-dir $(KIT_DIR) \
	    --out $(ENGINE_BUILD)/floorplan

floorplan-engine: $(ENGINE_BUILD)/floorplan/floorplan.mk

-include $(BUILD)/tech/rqd_engine/setup.mk

ENGINE_RESULTS  := $(ENGINE_BUILD)/results/asap7/rqd_engine/base

# The platform sets some of these itself, so they go on the command line.
ENGINE_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/rqd_engine/config.mk $(ENGINE_FLOW_ARGS)

ENGINE_FLOW_ARGS = WORK_HOME=$(ENGINE_BUILD) ENGINE_BUILD=$(ENGINE_BUILD) \
                  NUM_CORES=$(NUM_CORES) $(ORFS_TOOL_VARS) \
                  PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" SET_RC_TCL=$(SET_RC_TCL) ASAP7_USE_VT="$(ASAP7_USE_VT)" \
                  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
                  MIN_CLK_ROUTING_LAYER=$(MIN_CLK_ROUTING_LAYER) STAGE_MARGINS_TCL=$(STAGE_MARGINS_TCL) \
                  SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) \
                  -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# The flow's make takes these two as given (-o), so the netlist it loaded
# is dropped here whenever they change.
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST) constraints/rqd_engine_flow.sdc constraints/rqd_engine_func.sdc
	mkdir -p $(ENGINE_RESULTS)
	cp -p $(ENGINE_NETLIST) $@
	cp -p constraints/rqd_engine_flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/1_synth.sdc

ENGINE_PLACED_ODB := $(ENGINE_RESULTS)/3_6_place_repair_timing.odb
ENGINE_PLACED_DEF := $(ENGINE_BUILD)/rqd_engine_placed.def
ENGINE_PLACED_V   := $(ENGINE_BUILD)/rqd_engine_placed.v

# Each stage's database is kept; a changed input restarts the flow from
# the first stage that reads it.
ENGINE_FLOORPLAN_ODB := $(ENGINE_RESULTS)/2_floorplan.odb

$(ENGINE_FLOORPLAN_ODB): $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_BUILD)/floorplan/floorplan.mk \
                         $(call setup_layout,rqd_engine) flow/rqd_engine/config.mk flow/rqd_engine/pdn.tcl \
                         flow/scripts/scan_swap.tcl flow/scripts/dont_use.tcl \
                         flow/scripts/floorplan_setup.tcl flow/scripts/stage_margin.tcl constraints/rqd_engine_flow.sdc constraints/rqd_engine_func.sdc
	$(ENGINE_FLOW) clean_floorplan clean_place
	$(ENGINE_FLOW) floorplan

$(ENGINE_PLACED_ODB): $(ENGINE_FLOORPLAN_ODB) flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl flow/scripts/place_repair.tcl \
                      flow/scripts/stage_margin.tcl flow/scripts/vt_cap.tcl flow/scripts/spares.tcl flow/rqd_engine/spares.txt
	$(ENGINE_FLOW) clean_place
	$(ENGINE_FLOW) place_repair_timing

$(ENGINE_PLACED_DEF): $(ENGINE_PLACED_ODB) flow/scripts/export_placed.tcl
	EXPORT_ODB=$(ENGINE_PLACED_ODB) EXPORT_DEF=$(ENGINE_PLACED_DEF) EXPORT_VERILOG=$(ENGINE_PLACED_V) \
	EXPORT_SDC=constraints/rqd_engine_flow.sdc EXPORT_REPORT=$(ENGINE_BUILD)/rqd_engine_placed_timing.rpt \
	EXPORT_LIBS="$(shell cat $(BUILD)/tech/rqd_engine/libs_slow.txt) $(MACRO_LIBS)" SET_RC_TCL=$(SET_RC_TCL) \
	    $(call layout_script,flow/scripts/export_placed.tcl,$(ENGINE_BUILD)/export_placed.log)

place-engine: $(ENGINE_PLACED_DEF)

# ===========================================================================
# Engine partition: clock tree, routing, finishing
# ===========================================================================

# Stages after placement read route.mk, which adds the clock tree and routing
# settings to those of the placement. Each stage saves its database, and a
# changed input restarts the flow from the stage that reads it.
ENGINE_ROUTE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=flow/rqd_engine/route.mk $(ENGINE_FLOW_ARGS) $(ROUTE_TOOL_VARS)

ENGINE_ROUTE_CONFIG := flow/rqd_engine/config.mk flow/rqd_engine/route.mk $(call setup_layout,rqd_engine) \
                       flow/scripts/stage_margin.tcl flow/scripts/stage_report.tcl flow/scripts/dont_use.tcl
ENGINE_CTS_ODB      := $(ENGINE_RESULTS)/4_cts.odb
ENGINE_GRT_ODB      := $(ENGINE_RESULTS)/5_1_grt.odb
ENGINE_ROUTE_ODB    := $(ENGINE_RESULTS)/5_route.odb
ENGINE_FINAL_ODB    := $(ENGINE_RESULTS)/6_final.odb
ENGINE_FINAL_DEF    := $(ENGINE_BUILD)/rqd_engine_final.def
ENGINE_FINAL_GDS    := $(ENGINE_BUILD)/rqd_engine_final.gds
ENGINE_FINAL_V      := $(ENGINE_BUILD)/rqd_engine_final.v
ENGINE_FINAL_SPEF   := $(ENGINE_RESULTS)/6_final.spef

# The clock tree starts from the repaired placement.
$(ENGINE_RESULTS)/3_place.odb: $(ENGINE_PLACED_ODB)
	cp -p $< $@
	cp -p $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE_RESULTS)/3_place.sdc

$(ENGINE_CTS_ODB): $(ENGINE_RESULTS)/3_place.odb $(ENGINE_ROUTE_CONFIG) constraints/rqd_engine_flow.sdc \
                   constraints/rqd_engine_func.sdc flow/scripts/cts_setup.tcl flow/scripts/cts_repair.tcl flow/scripts/vt_cap.tcl
	$(ENGINE_ROUTE_FLOW) clean_cts clean_route
	rm -f $(ENGINE_BUILD)/stage_slack.txt
	$(ENGINE_ROUTE_FLOW) do-cts

$(ENGINE_GRT_ODB): $(ENGINE_CTS_ODB) flow/scripts/grt_setup.tcl flow/scripts/grt_finish.tcl $(call setup_grt,rqd_engine)
	$(ENGINE_ROUTE_FLOW) clean_route
	$(ENGINE_ROUTE_FLOW) do-5_1_grt

$(ENGINE_ROUTE_ODB): $(ENGINE_GRT_ODB) tools/route_repair.tcl flow/scripts/route_eco.tcl
	$(ENGINE_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final step writes the DEF and netlist before it extracts, and
# the GDS is merged from that DEF.
$(ENGINE_FINAL_DEF): $(ENGINE_ROUTE_ODB) flow/scripts/final_record.tcl
	$(ENGINE_ROUTE_FLOW) do-finish
	$(ENGINE_ROUTE_FLOW) do-gds
	cp -p $(ENGINE_RESULTS)/6_final.gds $(ENGINE_FINAL_GDS)
	cp -p $(ENGINE_RESULTS)/6_final.v $(ENGINE_FINAL_V)
	cp -p $(ENGINE_RESULTS)/6_final.def $@

$(ENGINE_FINAL_GDS) $(ENGINE_FINAL_V): $(ENGINE_FINAL_DEF)

cts-engine: $(ENGINE_CTS_ODB)

grt-engine: $(ENGINE_GRT_ODB)

route-engine: $(ENGINE_FINAL_DEF)

# ===========================================================================
# Engine partition: views for the top
# ===========================================================================

ENGINE_VIEW_DIR     := $(ENGINE_BUILD)/views
ENGINE_VIEW_SDC     := $(ENGINE_VIEW_DIR)/rqd_engine_views.sdc

# corner libraries of the set-up, with the SRAMs' own views
engine_corner_libs = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["libs_$(1)"]))' \
                       $(BUILD)/tech/rqd_engine/setup.json) $(MACRO_LIBS)

# The views take constraints without set_driving_cell, which would put the
# port driver's delay into every arc of the model.
$(ENGINE_VIEW_SDC): constraints/rqd_engine_flow.sdc constraints/rqd_engine_func.sdc
	mkdir -p $(ENGINE_VIEW_DIR)
	sed '/^set_driving_cell/d' constraints/rqd_engine_func.sdc > $(ENGINE_VIEW_DIR)/rqd_engine_func_views.sdc
	sed 's|constraints/rqd_engine_func.sdc|$(ENGINE_VIEW_DIR)/rqd_engine_func_views.sdc|' constraints/rqd_engine_flow.sdc > $@

# Each corner is written in a session of its own, so that no view takes
# another corner's delays.
engine_view = VIEW_ODB=$(ENGINE_FINAL_ODB) VIEW_SPEF=$(ENGINE_FINAL_SPEF) VIEW_SDC=$(ENGINE_VIEW_SDC) \
              VIEW_LIBS="$(call engine_corner_libs,$(1))" VIEW_CORNER=$(1) VIEW_LIB=$(ENGINE_VIEW_DIR)/rqd_engine_$(1).lib \
              VIEW_LEF=$(2) VIEW_INSERTION=$(3) $(call layout_script,flow/scripts/views.tcl,$(ENGINE_VIEW_DIR)/views_$(1).log) \
              > $(ENGINE_VIEW_DIR)/views_$(1).out 2>&1 || (tail -20 $(ENGINE_VIEW_DIR)/views_$(1).out; exit 1)

ENGINE_VIEW_DEPS    := $(ENGINE_FINAL_DEF) $(ENGINE_VIEW_SDC) flow/scripts/views.tcl

# The slow corner's session also records the mean clock insertion of the
# partition's registers, against which the top balances its tree.
$(ENGINE_VIEW_DIR)/rqd_engine.lef $(ENGINE_VIEW_DIR)/rqd_engine_slow.lib $(ENGINE_VIEW_DIR)/rqd_engine_slow.insertion &: \
        $(ENGINE_VIEW_DEPS)
	$(call engine_view,slow,$(ENGINE_VIEW_DIR)/rqd_engine.lef,$(ENGINE_VIEW_DIR)/rqd_engine_slow.insertion)

$(ENGINE_VIEW_DIR)/rqd_engine_fast.lib: $(ENGINE_VIEW_DEPS)
	$(call engine_view,fast,,)

$(ENGINE_VIEW_DIR)/rqd_engine_typical.lib: $(ENGINE_VIEW_DEPS)
	$(call engine_view,typical,,)

abstract-engine: $(ENGINE_VIEW_DIR)/rqd_engine.lef $(ENGINE_VIEW_DIR)/rqd_engine_slow.lib \
                 $(ENGINE_VIEW_DIR)/rqd_engine_fast.lib $(ENGINE_VIEW_DIR)/rqd_engine_typical.lib

# ===========================================================================
# Engine partition: picture, checks
# ===========================================================================

# The pictures are drawn by OpenROAD's layout viewer, offscreen, from DEF.
# Standard cells show only at a fine scale, so the layouts are drawn at
# 0.1 um a pixel and scaled down by area.
PICTURE_OPENROAD     = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 2
PICTURE_COMMON      := flow/scripts/picture_common.tcl
ENGINE_PICTURE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                       $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram7_256x32.lef

runs/rqd_engine_placed.png: $(ENGINE_PLACED_DEF) flow/scripts/picture.tcl $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(ENGINE_BUILD)/rqd_engine_placed_full.png
	PICTURE_STAGE=placed PICTURE_DEF=$(ENGINE_PLACED_DEF) PICTURE_LEFS="$(ENGINE_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.1 PICTURE_MARK_SIZE=30 PICTURE_PNG=$(ENGINE_BUILD)/rqd_engine_placed_full.png \
	    $(PICTURE_OPENROAD) flow/scripts/picture.tcl
	magick $(ENGINE_BUILD)/rqd_engine_placed_full.png -filter Box -resize 900x -colors 64 $@

runs/rqd_engine_routed.png: $(ENGINE_FINAL_DEF) flow/scripts/picture.tcl $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(ENGINE_BUILD)/rqd_engine_routed_full.png
	PICTURE_STAGE=routed PICTURE_DEF=$(ENGINE_FINAL_DEF) PICTURE_LEFS="$(ENGINE_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.1 PICTURE_MARK_SIZE=30 PICTURE_PNG=$(ENGINE_BUILD)/rqd_engine_routed_full.png \
	    $(PICTURE_OPENROAD) flow/scripts/picture.tcl
	magick $(ENGINE_BUILD)/rqd_engine_routed_full.png -filter Box -resize 900x -colors 64 $@

# The heat map's legend is drawn at a fixed size in pixels, so this picture
# is drawn at its final scale.
runs/rqd_engine_congestion.png: $(ENGINE_FINAL_DEF) flow/scripts/picture_congestion.tcl $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(ENGINE_BUILD)/rqd_engine_congestion_full.png
	PICTURE_DEF=$(ENGINE_FINAL_DEF) PICTURE_LEFS="$(ENGINE_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.3 PICTURE_PNG=$(ENGINE_BUILD)/rqd_engine_congestion_full.png \
	    $(PICTURE_OPENROAD) flow/scripts/picture_congestion.tcl
	magick $(ENGINE_BUILD)/rqd_engine_congestion_full.png +dither -colors 128 $@

# The SPEF is written by the same step as the routed DEF.
runs/rqd_engine_worst_path.png: $(ENGINE_FINAL_DEF) constraints/rqd_engine_func.sdc flow/scripts/picture_worst_path.tcl \
                                $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(ENGINE_BUILD)/rqd_engine_worst_path_whole.png $(ENGINE_BUILD)/rqd_engine_worst_path_zoom.png
	PICTURE_LIBS="$(shell cat $(BUILD)/tech/rqd_engine/libs_slow.txt) $(MACRO_LIBS)" \
	    PICTURE_SDC=constraints/rqd_engine_func.sdc PICTURE_SPEF=$(ENGINE_FINAL_SPEF) \
	    PICTURE_DEF=$(ENGINE_FINAL_DEF) PICTURE_LEFS="$(ENGINE_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.3 PICTURE_MARK_SIZE=12 PICTURE_PNG=$(ENGINE_BUILD)/rqd_engine_worst_path_whole.png \
	    PICTURE_ZOOM_PNG=$(ENGINE_BUILD)/rqd_engine_worst_path_zoom.png \
	    $(PICTURE_OPENROAD) flow/scripts/picture_worst_path.tcl > $(ENGINE_BUILD)/rqd_engine_worst_path.log 2>&1 \
	    || (tail -20 $(ENGINE_BUILD)/rqd_engine_worst_path.log; exit 1)
	grep "^worst setup path" $(ENGINE_BUILD)/rqd_engine_worst_path.log
	magick $(ENGINE_BUILD)/rqd_engine_worst_path_whole.png \( $(ENGINE_BUILD)/rqd_engine_worst_path_zoom.png \
	    -bordercolor gray50 -border 1 \) -background black -gravity center +append -resize '1600x>' -colors 64 $@

picture-engine: runs/rqd_engine_placed.png runs/rqd_engine_routed.png runs/rqd_engine_congestion.png \
                runs/rqd_engine_worst_path.png

check-floorplan: $(ENGINE_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(ENGINE_PLACED_DEF) --intent $(ENGINE_BUILD)/floorplan/floorplan.json \
	    --config flow/rqd_engine/config.mk --setup $(BUILD)/tech/rqd_engine/setup.json \
	    --chains $(ENGINE_BUILD)/scan_chains.txt --platform-dir $(KIT_DIR)

early-engine: $(ENGINE_PLACED_DEF)
	signoff run signoff/rqd_engine.toml --early $(ENGINE_PLACED_DEF) --out $(SIGNOFF_OUT)/rqd_engine.early

equiv-engine: $(ENGINE_PLACED_V)
	$(MAKE) --no-print-directory -f tools/equivalence.mk ENGINE_RTL="$(ENGINE_SNAPSHOT)" ENGINE_PLACED_V=$(ENGINE_PLACED_V) \
	    ENGINE_BUILD=$(ENGINE_BUILD) MACRO_LIBS="$(MACRO_LIBS)" SETUP_DIR=$(BUILD)/tech/rqd_engine

$(ENGINE_PLACED_V): $(ENGINE_PLACED_DEF)

clean-engine:
	rm -rf $(ENGINE_BUILD)

# ===========================================================================
# Sign-off
# ===========================================================================

SIGNOFF_CORES   ?= $(NUM_CORES)

# Rebuilds the partition to GDS, then judges it. The run's folder under
# build/signoff is the one that the top's levels check reads, and its main
# figures go into runs/signoff.csv.
ENGINE_SIGNOFF_REPORT := $(SIGNOFF_OUT)/rqd_engine/report.json

$(ENGINE_SIGNOFF_REPORT): $(ENGINE_FINAL_DEF) $(ENGINE_FINAL_GDS)
	signoff run signoff/rqd_engine.toml --out $(SIGNOFF_OUT)/rqd_engine -j $(SIGNOFF_CORES) --record

signoff-engine: $(ENGINE_SIGNOFF_REPORT)

# Every level in turn, partition first, then the project's own checks on
# the final layouts.
signoff: signoff-top
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=final

# ===========================================================================
# Top level: synthesis and early sign-off
# ===========================================================================

TOP_NETLIST     := $(TOP_BUILD)/synth/fraser_rqd.v

$(TOP_NETLIST): $(wildcard design.json) $(TOP_RTL) constraints/fraser_rqd_synth.sdc constraints/fraser_rqd_func.sdc tools/synth.tcl \
                $(call setup_synth,fraser_rqd)
	mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,fraser_rqd,constraints/fraser_rqd_synth.sdc,$(BUILD)/tech/fraser_rqd,$(TOP_BUILD)/synth,$(MACRO_LIBS),rqd_engine,$(TOP_RTL)) \
	    > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -40 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(TOP_BUILD)/synth/synth.log

synth-top: $(TOP_NETLIST)

early-top: $(TOP_NETLIST)
	signoff run signoff/fraser_rqd.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/fraser_rqd.early

# ===========================================================================
# Bench
# ===========================================================================

bench:
	signoff run signoff/rqd_engine.toml --only lock,design --out $(SIGNOFF_OUT)/rqd_engine.bench
	signoff run signoff/fraser_rqd.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/fraser_rqd.bench

# ===========================================================================
# Reference model
# ===========================================================================

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# ===========================================================================
# Own checks of what the sign-off command does not measure
# ===========================================================================

include scripts/checks.mk

# Top level
include flow/fraser_rqd/rules.mk

# Hand-off views
include flow/views.mk
