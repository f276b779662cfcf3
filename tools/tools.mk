# ---------------------------------------------------------------------------
# tools.mk   Team tools: synthesis, layout, simulation, equivalence
# ---------------------------------------------------------------------------

GATESYN         ?= gatesyn
LAYPNR          ?= /usr/local/bin/laypnr
EQCHECK         ?= eqcheck
POPPY           ?= poppy

TOOL_THREADS    ?= 8

# ===========================================================================
# Synthesis
# ===========================================================================

# $(call synthesize,TOP,SDC,SETUP_DIR,OUT_DIR,MACRO_LIBS,BLACKBOXES,FILES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# ===========================================================================
# Layout
# ===========================================================================

# The stock flow runs on the layout tool in place of OpenROAD.
ORFS_TOOL_VARS  = OPENROAD_EXE=$(LAYPNR)

# Repair on extracted routes is a command of the layout tool's own, so its
# hook lives here and is added to the flow stages after placement.
ROUTE_TOOL_VARS = POST_DETAIL_ROUTE_TCL=tools/route_repair.tcl

# The same repair, kept to new cells, ends the functional ECO of the top.
ECO_TOOL_VARS   = ECO_REPAIR_TCL=tools/eco_repair.tcl

# $(call layout_script,SCRIPT,LOG), variables passed in the environment
layout_script = $(LAYPNR) -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(2) $(1)

# ===========================================================================
# Equivalence
# ===========================================================================

# $(call equivalence,JOB)
equivalence = $(EQCHECK) --config $(1)
