# ---------------------------------------------------------------------------
# config.mk   Engine partition layout flow settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Design
# ===========================================================================

export DESIGN_NAME          = rqd_engine
export DESIGN_NICKNAME      = rqd_engine
export PLATFORM             = asap7

export SYNTH_NETLIST_FILES  = $(ENGINE_BUILD)/synth/rqd_engine.v
export SDC_FILE             = constraints/rqd_engine_flow.sdc

# ===========================================================================
# Libraries and corners
# ===========================================================================

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ===========================================================================
# Floorplan
# ===========================================================================

include $(ENGINE_BUILD)/floorplan/floorplan.mk

export PRE_FLOORPLAN_TCL    = flow/scripts/floorplan_setup.tcl
export MACRO_PLACEMENT_TCL  = $(ENGINE_BUILD)/floorplan/macros.tcl

# The keep-outs are cut out of the rows by the tap cell step, so the macro
# placer adds no soft halo of its own.
export MACRO_PLACE_HALO     = 0 0
export POST_FLOORPLAN_TCL   = flow/scripts/scan_swap.tcl

# Every signal pin lies on the channel edge.
export PLACE_PINS_ARGS      = -exclude left:* -exclude right:* -exclude bottom:*

export PDN_TCL              = flow/rqd_engine/pdn.tcl

# ===========================================================================
# Placement
# ===========================================================================

export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/port_buffers.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/vt_cap.tcl

# Spare modules for metal-only changes, placed once global placement has
# spread the logic. Further modules go among the reducer's and the control
# registers, where a late fix is most likely.
export PRE_RESIZE_TCL       = flow/scripts/spares.tcl
export SPARE_SPEC           = flow/rqd_engine/spares.txt
export SPARE_REACH          = 40
export SPARE_CLOCK_REACH    = 65
export SPARE_FOCUS          = u_row_reducer.* u_block_control.* u_tail_sequencer.* u_ctl_port.*
export SPARE_FOCUS_REACH    = 20
export SPARE_SHARE          = 0.015
export SPARE_RECORD         = $(ENGINE_BUILD)/spares.txt

export SCAN_CHAINS          = 8
export SCAN_CHAIN_RECORD    = $(ENGINE_BUILD)/scan_chains.txt

# ===========================================================================
# Clock tree and routing
# ===========================================================================

# Clock tree stage margins, as the set-up writes them; the floorplan and
# placement hooks set their own stage's margins.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN    = 15
export SETUP_SLACK_MARGIN   = 35
export TNS_END_PERCENT      = 100
