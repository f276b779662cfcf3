# ---------------------------------------------------------------------------
# route.mk   Cluster top clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

include flow/fraser_rqd/config.mk

# ===========================================================================
# Clock tree
# ===========================================================================

# The tree builder reads each partition's clock insertion from its timing
# view and balances the top's registers against it.
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL          = flow/fraser_rqd/cts_setup.tcl
export TREE_PERIOD          = 1219
export POST_CTS_TCL         = flow/fraser_rqd/cts_finish.tcl

# Mean clock insertion of a partition's registers, from its slow view's
# session, for the balance of the partitions against the top's registers.
export ENGINE_INSERTION_FILE = $(ENGINE_VIEWS)/rqd_engine_slow.insertion

# The constraints are read again behind the tree, when the flow no longer
# carries SDC_FILE.
export TOP_FLOW_SDC         = constraints/fraser_rqd_flow.sdc
export STAGE_SLACK_RECORD   = $(TOP_BUILD)/stage_slack.txt

# ===========================================================================
# Global and detailed route
# ===========================================================================

# A few long wires ended within 3% of the slew limit after extraction; the
# repair keeps this share in hand.
export SLEW_MARGIN          = 10

export PRE_GLOBAL_ROUTE_TCL = flow/fraser_rqd/grt_setup.tcl
export UPPER_LAYER_ADJUSTMENT = 0.10
export POST_GLOBAL_ROUTE_TCL = flow/scripts/grt_finish.tcl

# The partitions' clock balance is checked again on the extracted routes.
export ROUTE_BALANCE_TCL    = flow/fraser_rqd/route_balance.tcl

# ===========================================================================
# Finishing
# ===========================================================================

# The partitions are merged into the GDS from their own layout.
export ADDITIONAL_GDS       = $(ENGINE_GDS)

# The flow's own drop analysis stops on M8 and M9, which have no resistance
# in the platform; the drop is judged at sign-off from the bump feed points.
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =

export POST_FINAL_REPORT_TCL = flow/scripts/final_record.tcl
