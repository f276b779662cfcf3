# ---------------------------------------------------------------------------
# rules.mk   Cluster top: floorplan, placement, picture
# ---------------------------------------------------------------------------

include tools/fraser_rqd.mk

TOP_SETUP       := $(BUILD)/tech/fraser_rqd
TOP_RESULTS     := $(TOP_BUILD)/results/asap7/fraser_rqd/base
TOP_SDC         ?= constraints/fraser_rqd_flow.sdc

# a setting of the top's technology set-up, read without including it,
# since the partition's set-up uses the same names
top_setting = $(shell sed -n 's/^\(export \)\{0,1\}$(1) *= *//p' $(TOP_SETUP)/setup.mk 2>/dev/null)

.PHONY: floorplan-top place-top image-top early-top-placed clean-top cts-top grt-top route-top \
        check-power-sources-top signoff-top

# ===========================================================================
# Partition views
# ===========================================================================

# The partition's flow writes its abstract and one timing view a corner
# (abstract-engine); the top reads them where they lie.
ENGINE_VIEWS      := $(ENGINE_VIEW_DIR)
ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/rqd_engine.lef $(ENGINE_VIEWS)/rqd_engine_slow.lib \
                     $(ENGINE_VIEWS)/rqd_engine_fast.lib $(ENGINE_VIEWS)/rqd_engine_typical.lib

# ===========================================================================
# Top synthesis into the layout flow
# ===========================================================================

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) constraints/fraser_rqd_func.sdc
	mkdir -p $(TOP_RESULTS)
	cp -p $(TOP_NETLIST) $@
	cp -p $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

synth-top: $(TOP_RESULTS)/1_2_yosys.v

# ===========================================================================
# Floorplan and placement
# ===========================================================================

$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_NETLIST) $(ENGINE_VIEWS)/rqd_engine.lef flow/fraser_rqd/floorplan.py
	$(PYTHON) flow/fraser_rqd/floorplan.py --netlist $(TOP_NETLIST) --engine-lef $(ENGINE_VIEWS)/rqd_engine.lef \
	    --platform-dir $(KIT_DIR) --out $(TOP_BUILD)/floorplan

# The platform sets some of these itself, so they go on the command line.
# Since the netlist is given with -o, the flow's own database of it is
# removed whenever the floorplan is redone, or it would outlive a new
# netlist.
TOP_FLOW        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/fraser_rqd/config.mk $(TOP_FLOW_ARGS)

TOP_FLOW_ARGS   = WORK_HOME=$(TOP_BUILD) TOP_BUILD=$(TOP_BUILD) \
                  ENGINE_VIEWS=$(ENGINE_VIEWS) TOP_SDC=$(TOP_SDC) NUM_CORES=$(NUM_CORES) $(ORFS_TOOL_VARS) \
                  PLATFORM_DIR=$(call top_setting,PLATFORM_DIR) DONT_USE_CELLS="$(call top_setting,DONT_USE_CELLS)" \
                  SET_RC_TCL=$(call top_setting,SET_RC_TCL) ASAP7_USE_VT="$(call top_setting,ASAP7_USE_VT)" \
                  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
                  MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
                  MIN_CLK_ROUTING_LAYER=$(call top_setting,MIN_CLK_ROUTING_LAYER) \
                  STAGE_MARGINS_TCL=$(call top_setting,STAGE_MARGINS_TCL) \
                  SLVT_SHARE_MAX=$(call top_setting,SLVT_SHARE_MAX) \
                  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOORPLAN_ODB := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED_ODB    := $(TOP_RESULTS)/3_6_place_repair_timing.odb
TOP_PLACED_DEF    := $(TOP_BUILD)/fraser_rqd_placed.def
TOP_PLACED_V      := $(TOP_BUILD)/fraser_rqd_placed.v

$(TOP_FLOORPLAN_ODB): $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/floorplan/floorplan.mk $(ENGINE_VIEW_FILES) \
                      $(call setup_layout,fraser_rqd) flow/fraser_rqd/config.mk flow/fraser_rqd/channels.tcl \
                      flow/fraser_rqd/pdn.tcl flow/fraser_rqd/bumps.tcl flow/scripts/scan_swap.tcl \
                      flow/scripts/floorplan_setup.tcl flow/scripts/dont_use.tcl flow/scripts/stage_margin.tcl
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	$(TOP_FLOW) clean_floorplan clean_place
	$(TOP_FLOW) floorplan
	$(check_power_sources) || (rm -f $@; exit 1)

$(TOP_PLACED_ODB): $(TOP_FLOORPLAN_ODB) flow/fraser_rqd/pins.tcl flow/fraser_rqd/pins_release_1_0.txt flow/fraser_rqd/scan_stitch.tcl \
                   flow/fraser_rqd/spread_begin.tcl flow/fraser_rqd/spread_end.tcl \
                   flow/fraser_rqd/place_finish.tcl flow/fraser_rqd/port_gate.tcl flow/scripts/place_repair.tcl flow/scripts/stage_margin.tcl \
                   flow/scripts/vt_cap.tcl flow/scripts/spares.tcl flow/fraser_rqd/spares.txt
	$(TOP_FLOW) clean_place
	rm -f $(TOP_BUILD)/stage_slack_place.txt
	STAGE_SLACK_RECORD=$(abspath $(TOP_BUILD))/stage_slack_place.txt $(TOP_FLOW) place_repair_timing

$(TOP_PLACED_DEF): $(TOP_PLACED_ODB) flow/scripts/export_placed.tcl
	EXPORT_ODB=$(TOP_PLACED_ODB) EXPORT_DEF=$(TOP_PLACED_DEF) EXPORT_VERILOG=$(TOP_PLACED_V) \
	EXPORT_SDC=$(TOP_SDC) EXPORT_REPORT=$(TOP_BUILD)/fraser_rqd_placed_timing.rpt \
	EXPORT_LIBS="$(shell cat $(TOP_SETUP)/libs_slow.txt) $(ENGINE_VIEWS)/rqd_engine_slow.lib" \
	SET_RC_TCL=$(call top_setting,SET_RC_TCL) \
	    $(call top_layout_script,flow/scripts/export_placed.tcl,$(TOP_BUILD)/export_placed.log) \
	    > $(TOP_BUILD)/export_placed.out 2>&1 || (tail -20 $(TOP_BUILD)/export_placed.out; exit 1)
	cat $(TOP_BUILD)/fraser_rqd_placed_timing.rpt

floorplan-top: $(TOP_FLOORPLAN_ODB)

place-top: $(TOP_PLACED_DEF)

$(TOP_PLACED_V): $(TOP_PLACED_DEF)

# ===========================================================================
# Bump feed points
# ===========================================================================

# The sign-off configuration is read before any layout is built, so it
# includes a committed copy of the feed points that the grid step writes.
# Both must list the same points; comment lines aside, they are compared
# after every floorplan.
TOP_POWER_SOURCES       := $(TOP_BUILD)/floorplan/power_sources.toml
TOP_POWER_SOURCES_COPY  := signoff/fraser_rqd.power.toml

check_power_sources = test -f $(TOP_POWER_SOURCES) && test -f $(TOP_POWER_SOURCES_COPY) \
                      && test "$$(grep -Ev '^(\#|$$)' $(TOP_POWER_SOURCES))" = "$$(grep -Ev '^(\#|$$)' $(TOP_POWER_SOURCES_COPY))" \
                      || (echo "$(TOP_POWER_SOURCES_COPY) differs from $(TOP_POWER_SOURCES): copy the points again"; exit 1)

check-power-sources-top:
	@$(check_power_sources)
	@echo "$(TOP_POWER_SOURCES_COPY) matches the built feed points"

# ===========================================================================
# Clock tree, routing and finishing
# ===========================================================================

# Stages after placement read route.mk, which adds the clock tree, routing
# and finishing settings to those of the placement. Each stage saves its
# database, and a changed input restarts the flow from the stage that reads
# it.
TOP_ROUTE_FLOW  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/fraser_rqd/route.mk $(TOP_FLOW_ARGS) ENGINE_GDS=$(ENGINE_FINAL_GDS) \
                  $(ROUTE_TOOL_VARS)

TOP_ROUTE_CONFIG := flow/fraser_rqd/config.mk flow/fraser_rqd/route.mk $(call setup_layout,fraser_rqd) \
                    flow/scripts/stage_margin.tcl flow/scripts/stage_report.tcl flow/scripts/dont_use.tcl
TOP_CTS_ODB      := $(TOP_RESULTS)/4_cts.odb
TOP_GRT_ODB      := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE_ODB    := $(TOP_RESULTS)/5_route.odb
TOP_FINAL_DEF    := $(TOP_BUILD)/fraser_rqd_final.def
TOP_FINAL_GDS    := $(TOP_BUILD)/fraser_rqd_final.gds
TOP_FINAL_V      := $(TOP_BUILD)/fraser_rqd_final.v

# The clock tree starts from the repaired placement.
$(TOP_RESULTS)/3_place.odb: $(TOP_PLACED_ODB)
	cp -p $< $@
	cp -p $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/3_place.sdc

$(TOP_CTS_ODB): $(TOP_RESULTS)/3_place.odb $(TOP_ROUTE_CONFIG) constraints/fraser_rqd_flow.sdc $(TOP_SDC) \
                flow/fraser_rqd/cts_setup.tcl flow/fraser_rqd/cts_finish.tcl flow/scripts/vt_cap.tcl \
                $(ENGINE_VIEWS)/rqd_engine_slow.insertion
	$(TOP_ROUTE_FLOW) clean_cts clean_route
	cp $(TOP_BUILD)/stage_slack_place.txt $(TOP_BUILD)/stage_slack.txt
	$(TOP_ROUTE_FLOW) do-cts

$(TOP_GRT_ODB): $(TOP_CTS_ODB) flow/fraser_rqd/grt_setup.tcl flow/scripts/grt_finish.tcl $(call setup_grt,fraser_rqd)
	$(TOP_ROUTE_FLOW) clean_route
	$(TOP_ROUTE_FLOW) do-5_1_grt

$(TOP_ROUTE_ODB): $(TOP_GRT_ODB) tools/route_repair.tcl flow/scripts/route_eco.tcl flow/fraser_rqd/route_balance.tcl
	$(TOP_ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The flow's final step writes the DEF and netlist before it extracts, and
# the GDS is merged from that DEF with the partitions' own GDS.
$(TOP_FINAL_DEF): $(TOP_ROUTE_ODB) $(ENGINE_FINAL_GDS) flow/scripts/final_record.tcl
	$(TOP_ROUTE_FLOW) do-finish
	$(TOP_ROUTE_FLOW) do-gds
	cp -p $(TOP_RESULTS)/6_final.gds $(TOP_FINAL_GDS)
	cp -p $(TOP_RESULTS)/6_final.v $(TOP_FINAL_V)
	cp -p $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL_GDS) $(TOP_FINAL_V): $(TOP_FINAL_DEF)

cts-top: $(TOP_CTS_ODB)

grt-top: $(TOP_GRT_ODB)

route-top: $(TOP_FINAL_DEF)

# ===========================================================================
# Picture and early sign-off
# ===========================================================================

# Cells show only at a fine scale, so the picture is drawn at 0.2 um a
# pixel and scaled down by area.
TOP_PICTURE_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(ENGINE_VIEWS)/rqd_engine.lef

runs/fraser_rqd_placed.png: $(TOP_PLACED_DEF) flow/fraser_rqd/picture.tcl $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(TOP_BUILD)/fraser_rqd_placed_full.png
	PICTURE_STAGE=placed PICTURE_DEF=$(TOP_PLACED_DEF) PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.2 PICTURE_MARK_SIZE=30 PICTURE_LABEL_SIZE=60 PICTURE_PNG=$(TOP_BUILD)/fraser_rqd_placed_full.png \
	    $(PICTURE_OPENROAD) flow/fraser_rqd/picture.tcl
	magick $(TOP_BUILD)/fraser_rqd_placed_full.png -filter Box -resize 1400x -colors 64 $@

image-top: runs/fraser_rqd_placed.png

early-top-placed: $(TOP_PLACED_DEF)
	signoff run signoff/fraser_rqd.toml --early $(TOP_PLACED_DEF) --out $(SIGNOFF_OUT)/fraser_rqd.early_placed

clean-top:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_BUILD)/floorplan

# ===========================================================================
# Routed picture and sign-off
# ===========================================================================

runs/fraser_rqd_routed.png: $(TOP_FINAL_DEF) flow/fraser_rqd/picture.tcl $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(TOP_BUILD)/fraser_rqd_routed_full.png
	PICTURE_STAGE=routed PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.2 PICTURE_MARK_SIZE=30 PICTURE_LABEL_SIZE=60 PICTURE_PNG=$(TOP_BUILD)/fraser_rqd_routed_full.png \
	    $(PICTURE_OPENROAD) flow/fraser_rqd/picture.tcl
	magick $(TOP_BUILD)/fraser_rqd_routed_full.png -filter Box -resize 1400x -colors 64 $@

# The heat map's legend is drawn at a fixed size in pixels, so this picture
# is drawn at its final scale.
runs/fraser_rqd_congestion.png: $(TOP_FINAL_DEF) flow/scripts/picture_congestion.tcl $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(TOP_BUILD)/fraser_rqd_congestion_full.png
	PICTURE_DROP_SUPPLY=1 PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.7 PICTURE_PNG=$(TOP_BUILD)/fraser_rqd_congestion_full.png \
	    $(PICTURE_OPENROAD) flow/scripts/picture_congestion.tcl
	magick $(TOP_BUILD)/fraser_rqd_congestion_full.png +dither -colors 128 $@

# The SPEF is written by the same step as the routed DEF.
runs/fraser_rqd_worst_path.png: $(TOP_FINAL_DEF) constraints/fraser_rqd_func.sdc flow/scripts/picture_worst_path.tcl \
                                $(PICTURE_COMMON)
	mkdir -p runs
	rm -f $(TOP_BUILD)/fraser_rqd_worst_path_whole.png $(TOP_BUILD)/fraser_rqd_worst_path_zoom.png
	PICTURE_LIBS="$(shell cat $(TOP_SETUP)/libs_slow.txt) $(ENGINE_VIEWS)/rqd_engine_slow.lib" \
	    PICTURE_SDC=constraints/fraser_rqd_func.sdc PICTURE_SPEF=$(TOP_RESULTS)/6_final.spef \
	    PICTURE_DROP_SUPPLY=1 PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	    PICTURE_RESOLUTION=0.6 PICTURE_MARK_SIZE=16 PICTURE_PNG=$(TOP_BUILD)/fraser_rqd_worst_path_whole.png \
	    PICTURE_ZOOM_PNG=$(TOP_BUILD)/fraser_rqd_worst_path_zoom.png \
	    $(PICTURE_OPENROAD) flow/scripts/picture_worst_path.tcl > $(TOP_BUILD)/fraser_rqd_worst_path.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/fraser_rqd_worst_path.log; exit 1)
	grep "^worst setup path" $(TOP_BUILD)/fraser_rqd_worst_path.log
	magick $(TOP_BUILD)/fraser_rqd_worst_path_whole.png \( $(TOP_BUILD)/fraser_rqd_worst_path_zoom.png \
	    -bordercolor gray50 -border 1 \) -background black -gravity center +append -resize '1600x>' -colors 64 $@

image-top: runs/fraser_rqd_routed.png runs/fraser_rqd_congestion.png runs/fraser_rqd_worst_path.png

# The partition's own run comes first, since the top's levels check reads it.
signoff-top: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) $(ENGINE_SIGNOFF_REPORT)
	signoff run signoff/fraser_rqd.toml --out $(SIGNOFF_OUT)/fraser_rqd -j $(SIGNOFF_CORES) --record

# Area and leakage of each level's spare cells, for the run record
spare-figures: $(ENGINE_FINAL_DEF) $(TOP_FINAL_DEF)
	$(PYTHON) flow/scripts/spare_figures.py --def $(ENGINE_FINAL_DEF) --kit-dir $(KIT_DIR)
	$(PYTHON) flow/scripts/spare_figures.py --def $(TOP_FINAL_DEF) --kit-dir $(KIT_DIR)

.PHONY: spare-figures

# Functional ECO of the released top
include flow/fraser_rqd/eco.mk

# ===========================================================================
# Synthesized top as DEF, for a crossing check before layout
# ===========================================================================

TOP_NETLIST_DEF ?= $(TOP_BUILD)/synth/fraser_rqd_synth.def

$(TOP_NETLIST_DEF): $(TOP_NETLIST) $(ENGINE_VIEWS)/rqd_engine.lef flow/scripts/netlist_def.tcl
	NETLIST_LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram7_256x32.lef $(ENGINE_VIEWS)/rqd_engine.lef" \
	NETLIST=$(TOP_NETLIST) NETLIST_TOP=fraser_rqd NETLIST_DEF=$@ \
	    openroad -exit -no_init -no_splash -threads 2 flow/scripts/netlist_def.tcl > $(TOP_BUILD)/synth/netlist_def.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/synth/netlist_def.log; exit 1)

netlist-def-top: $(TOP_NETLIST_DEF)
