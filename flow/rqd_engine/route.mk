# ---------------------------------------------------------------------------
# route.mk   Engine partition clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

include flow/rqd_engine/config.mk

# ===========================================================================
# Clock tree
# ===========================================================================

export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL          = flow/scripts/cts_setup.tcl
export POST_CTS_TCL         = flow/scripts/cts_repair.tcl

# The constraints are read again behind the tree, when the flow no longer
# carries SDC_FILE.
export ENGINE_FLOW_SDC      = constraints/rqd_engine_flow.sdc
export STAGE_SLACK_RECORD   = $(ENGINE_BUILD)/stage_slack.txt

# ===========================================================================
# Global and detailed route
# ===========================================================================

export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_setup.tcl

# Global route holds back a share of each layer's tracks (the platform's
# 0.25 on every layer). With that share on M3 to M5, global route ended 778
# tracks over in the channels between the banks and led the nets of the
# accumulators' paths round them, where detailed routing, with every track,
# drew them straight: on one path from the row select to an accumulator
# every net was estimated 16 to 55% heavier than extracted, and the
# estimate of the 1,000 worst endpoints lay 34.6 ps from sign-off. Pin
# access needs the share on M2 alone; above it 0.15, 0.10 and 0.05 leave
# global route 7 tracks over, and the estimate 15.7 ps from sign-off
# (runs/2026-12-21_grt_correlation.rst, section 7). Holding more back on
# M3 (0.35 and 0.45) moved it the other way, to 47.3 and 35.9 ps.
export GRT_LAYER_ADJUSTMENTS = M3 0.15 M4 0.10 M5 0.05
export POST_GLOBAL_ROUTE_TCL = flow/scripts/grt_finish.tcl

# ===========================================================================
# Finishing
# ===========================================================================

export POST_FINAL_REPORT_TCL = flow/scripts/final_record.tcl
