# ---------------------------------------------------------------------------
# config.mk   Cluster top layout flow settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================

export DESIGN_NAME          = fraser_rqd
export DESIGN_NICKNAME      = fraser_rqd
export PLATFORM             = asap7

export SYNTH_NETLIST_FILES  = $(TOP_BUILD)/synth/fraser_rqd.v
export SDC_FILE             = $(TOP_SDC)

# ===========================================================================
# Libraries and corners
# ===========================================================================

# The six engines are one hardened partition, seen through its abstract
# and one timing view per corner.
export ADDITIONAL_LEFS      = $(ENGINE_VIEWS)/rqd_engine.lef
export ADDITIONAL_LIBS      = $(ENGINE_VIEWS)/rqd_engine_slow.lib

export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/rqd_engine_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/rqd_engine_fast.lib

# ===========================================================================
# Floorplan
# ===========================================================================

include $(TOP_BUILD)/floorplan/floorplan.mk

export PRE_FLOORPLAN_TCL    = flow/scripts/floorplan_setup.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO     = 0 0
export POST_FLOORPLAN_TCL   = flow/scripts/scan_swap.tcl
export POST_MACRO_PLACE_TCL = flow/fraser_rqd/channels.tcl
export PASS_THROUGH_DENSITY = 0.20

# Pins go on M4 and M6 on the west and east edges, M5 and M7 on the north
# and south edges; their regions are set just before pin placement.
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
export PRE_IO_PLACEMENT_TCL = flow/fraser_rqd/pins.tcl
export PIN_TABLE            = flow/fraser_rqd/pins_release_1_0.txt

export PDN_TCL              = flow/fraser_rqd/pdn.tcl
export POST_PDN_TCL         = flow/fraser_rqd/bumps.tcl
export BUMP_FILE            = $(TOP_BUILD)/floorplan/bumps.txt
export POWER_SOURCES        = $(TOP_BUILD)/floorplan/power_sources.toml

# ===========================================================================
# Placement
# ===========================================================================

# The dispatcher and collector crowd the partitions' pin edges in the middle
# of the central channel; a lower density spreads them and halves the
# global-route overflow there, and lower still costs the pass-through its
# slack.
export PLACE_DENSITY        = 0.45
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/fraser_rqd/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = flow/fraser_rqd/spread_begin.tcl
export POST_GLOBAL_PLACE_TCL = flow/fraser_rqd/spread_end.tcl

# Cell density cap in percent, for global placement, over the central
# channel between the middle partitions, where the dispatcher and collector
# meet the densest pin edges.
export DISPATCH_DENSITY     = 30

export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/fraser_rqd/place_finish.tcl
export PORT_GATE_PORTS      = ahb_irq

# Spare modules for metal-only changes, among the top's own registers once
# global placement has spread them; further modules go among the
# dispatcher's, the collector's and the register block's registers.
export PRE_RESIZE_TCL       = flow/scripts/spares.tcl
export SPARE_SPEC           = flow/fraser_rqd/spares.txt
export SPARE_REACH          = 40
export SPARE_CLOCK_REACH    = 65
export SPARE_FOCUS          = u_dispatcher.* u_row_north.* u_row_south.* u_collector.* u_regs.* u_ahb_slave.* u_ctl_bridge.*
export SPARE_FOCUS_REACH    = 20
export SPARE_SHARE          = 0.015
export SPARE_RECORD         = $(TOP_BUILD)/spares.txt

export SCAN_CHAINS          = 16
export SCAN_CHAIN_RECORD    = $(TOP_BUILD)/scan_chains.txt

# ===========================================================================
# Clock tree and routing
# ===========================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN    = 15
export SETUP_SLACK_MARGIN   = 35
export TNS_END_PERCENT      = 100
