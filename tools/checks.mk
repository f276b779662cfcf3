# ---------------------------------------------------------------------------
# checks.mk   Team tool calls of the project's own checks
# ---------------------------------------------------------------------------

POPPY           ?= poppy
LAYPNR          ?= /usr/local/bin/laypnr

CHECK_THREADS   ?= 4
CHECK_TIMEOUT   ?= 3600

# ===========================================================================
# Simulation
# ===========================================================================

# Netlists run with zero delay from an unknown start, on the kit's models.
NETLIST_SIMULATOR = $(POPPY) sim -nospecify --threads $(CHECK_THREADS)
RTL_SIMULATOR     = $(POPPY) sim --threads $(CHECK_THREADS)

# $(call simulate,SIMULATOR,DIR,TOP,LOG): DIR/files.f, run in DIR
simulate = cd $(2) && timeout $(CHECK_TIMEOUT) $(1) -f files.f --top $(3) > $(4) 2>&1 \
           || (tail -20 $(4); echo "simulation failed: $(4)"; exit 1)

# ===========================================================================
# Timing and extraction
# ===========================================================================

# The layout tool reads the flow's databases and runs OpenROAD's commands;
# the checks' own scripts run their Tcl in it.
TIMING_TOOL     = $(LAYPNR) -exit -no_init -no_splash -threads $(CHECK_THREADS)

# $(call simulate_top,SIMULATOR,FILELIST,TOP,PLUSARGS,LOG), run from the
# repository root, where the bench finds its case files
simulate_top = timeout $(CHECK_TIMEOUT) $(1) --timescale 1ns/1ps --cache $(dir $(5))cache -f $(2) --top $(3) $(4) > $(5) 2>&1 \
               || (tail -20 $(5); echo "simulation failed: $(5)"; exit 1)
