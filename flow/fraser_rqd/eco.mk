# ---------------------------------------------------------------------------
# eco.mk   Functional ECO on the routed top layout
# ---------------------------------------------------------------------------

ECO_PATCH_DIR   ?= eco
ECO_PATCHES     := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_BUILD       := $(BUILD)/fraser_rqd_eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_DESIGN      := $(ECO_BUILD)/design.json
ECO_RESULTS     := $(ECO_BUILD)/results/asap7/fraser_rqd/base
ECO_THREADS     ?= $(NUM_CORES)

# outputs that the patched RTL changes, exactly (eco_cones.py fails otherwise)
ECO_OUTPUTS     ?=

# outputs whose last gate stays, each with the port on its other input
ECO_KEEP_LAST   ?=

# synthesis constraints of the released top
ECO_SYNTH_SDC   ?= constraints/fraser_rqd_synth.sdc

# [frozen] reason and the ECO's own targets
ECO_REASON      ?=
ECO_MAX_CELLS_ADDED   ?= 400
ECO_MAX_NETS_REROUTED ?= 300

ECO_GOALS       := eco eco-src eco-synth signoff-eco own-checks-eco bench-eco

.PHONY: $(ECO_GOALS) eco-patches

# ===========================================================================
# Patches
# ===========================================================================

# Without patches the copy holds the released RTL, and the ECO would fail
# only at the cones, after both syntheses. Every ECO goal therefore stops
# before anything is made, and other targets that reach the ECO stop at
# the patched sources.
ifneq ($(filter $(ECO_GOALS) $(ECO_BUILD)/%,$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCHES),)
$(error eco: no *.patch in $(ECO_PATCH_DIR); set ECO_PATCH_DIR to the folder of the ECO's patches)
endif
endif

# The reason is checked here too, because the configuration that needs it
# is written only after the layout ECO.
ifneq ($(filter signoff-eco own-checks-eco,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_REASON)),)
$(error eco: ECO_REASON is not given; the sign-off's [frozen] table needs the ECO's reason)
endif
endif

eco-patches:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no *.patch in $(ECO_PATCH_DIR)"; exit 1; }

# ===========================================================================
# Patched sources
# ===========================================================================

# The RTL, bench and design description are copied and patched; the
# copy's design description names the copied files.
$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) $(wildcard design.json) $(TOP_RTL) $(wildcard tb/*.sv) | eco-patches
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	$(PYTHON) flow/scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $(ECO_DESIGN)
	cd $(ECO_SRC) && sha256sum $$(find rtl -type f | sort) > ../rtl.sha.new
	cmp -s $(ECO_BUILD)/rtl.sha.new $(ECO_BUILD)/rtl.sha || mv $(ECO_BUILD)/rtl.sha.new $(ECO_BUILD)/rtl.sha
	rm -f $(ECO_BUILD)/rtl.sha.new
	touch $@

# Synthesis is redone when the patched RTL's content changes, not when a
# patch of the bench alone does.
$(ECO_DESIGN) $(ECO_BUILD)/rtl.sha: $(ECO_BUILD)/src.stamp ;

eco-src: $(ECO_BUILD)/src.stamp

ECO_RTL          = $(call rtl_files,$(ECO_DESIGN))

# ===========================================================================
# Synthesis of the patched RTL
# ===========================================================================

ECO_NETLIST     := $(ECO_BUILD)/synth/fraser_rqd.v

$(ECO_NETLIST): $(ECO_BUILD)/rtl.sha $(ECO_SYNTH_SDC) constraints/fraser_rqd_func.sdc tools/synth.tcl $(call setup_synth,fraser_rqd)
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,fraser_rqd,$(ECO_SYNTH_SDC),$(BUILD)/tech/fraser_rqd,$(ECO_BUILD)/synth,$(MACRO_LIBS),rqd_engine,$(ECO_RTL)) \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -40 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_BUILD)/synth/synth.log

eco-synth: $(ECO_NETLIST)

# ===========================================================================
# Cones and layout ECO
# ===========================================================================

ECO_CONES       := $(ECO_BUILD)/cones.tcl

$(ECO_CONES): $(ECO_NETLIST) $(TOP_NETLIST) flow/scripts/eco_cones.py $(ENGINE_VIEWS)/rqd_engine_slow.lib
	$(PYTHON) flow/scripts/eco_cones.py --released $(TOP_NETLIST) --patched $(ECO_NETLIST) \
	    --macro-libs $(ENGINE_VIEWS)/rqd_engine_slow.lib $(MACRO_LIBS) --expect-outputs $(foreach port,$(ECO_OUTPUTS),'$(port)') \
	    --out $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The ECO runs in the stock flow's environment, in a work folder of its
# own, from a copy of the released final database. Its stage record starts
# from the release's, and the final step adds the ECO's line.
ECO_FLOW        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/fraser_rqd/route.mk $(TOP_FLOW_ARGS) ENGINE_GDS=$(ENGINE_FINAL_GDS) \
                  WORK_HOME=$(ECO_BUILD) NUM_CORES=$(ECO_THREADS) \
                  STAGE_SLACK_RECORD=$(abspath $(ECO_BUILD))/stage_slack.txt POST_FINAL_REPORT_TCL=flow/scripts/eco_record.tcl

# The final step writes the database before the DEF, and cp -p keeps its
# date, so the start copy depends on the database itself. It is copied
# again only when the routed top changes.
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc: $(TOP_FINAL_DEF)
	@test -f $@

$(ECO_RESULTS)/5_0_eco_start.odb: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc
	mkdir -p $(ECO_RESULTS)
	cp -p $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	cp -p $(TOP_RESULTS)/6_final.odb $@

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_0_eco_start.odb $(ECO_CONES) flow/fraser_rqd/eco.tcl flow/scripts/route_eco.tcl \
                            flow/fraser_rqd/eco.mk tools/eco_repair.tcl
	rm -f $@
	ECO_CONES=$(abspath $(ECO_CONES)) ECO_CHANGES=$(abspath $(ECO_BUILD))/changes.txt \
	ECO_NETS=$(abspath $(ECO_BUILD))/rerouted_nets.txt ECO_SCAN_RECORD_IN=$(abspath $(TOP_BUILD))/scan_chains.txt \
	ECO_SCAN_RECORD=$(abspath $(ECO_BUILD))/scan_chains.txt ECO_KEEP_LAST="$(ECO_KEEP_LAST)" $(ECO_TOOL_VARS) \
	    $(ECO_FLOW) run RUN_SCRIPT=flow/fraser_rqd/eco.tcl RUN_LOG_NAME_STEM=5_0_eco > $(ECO_BUILD)/eco.log 2>&1 \
	    || (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	test -f $@
	grep -E "^eco: " $(ECO_BUILD)/eco.log

$(ECO_BUILD)/changes.txt: $(ECO_RESULTS)/5_route.odb
	@test -f $@

ECO_FINAL_DEF   := $(ECO_BUILD)/fraser_rqd_final.def
ECO_FINAL_GDS   := $(ECO_BUILD)/fraser_rqd_final.gds
ECO_FINAL_V     := $(ECO_BUILD)/fraser_rqd_final.v

$(ECO_FINAL_DEF): $(ECO_RESULTS)/5_route.odb $(ENGINE_FINAL_GDS) flow/scripts/eco_record.tcl
	cp $(TOP_BUILD)/stage_slack.txt $(ECO_BUILD)/stage_slack.txt
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	cp -p $(ECO_RESULTS)/6_final.v $(ECO_FINAL_V)
	cp -p $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS) $(ECO_FINAL_V): $(ECO_FINAL_DEF)

eco: $(ECO_FINAL_DEF)

# ===========================================================================
# Sign-off configuration
# ===========================================================================

# The configuration is the top's, with the ECO's design, files, [frozen]
# table and targets. The sign-off command takes a configuration's level
# name from its file name, not from its limits file, and its lock check
# holds a level only to locked limits of the same name. A level of its own
# (fraser_rqd_eco) would need locked limits of its own, so the file is
# named fraser_rqd.toml and the ECO is judged as the top, on the top's
# locked limits.
ECO_CONFIG_ARGS  = --config signoff/fraser_rqd.toml --design $(ECO_DESIGN) --synth $(ECO_NETLIST) \
                   --def $(ECO_FINAL_DEF) --gds $(ECO_FINAL_GDS)
ECO_CONFIG      := $(ECO_BUILD)/signoff/fraser_rqd.toml
ECO_BENCH_CONFIG := $(ECO_BUILD)/bench/fraser_rqd.toml

# Rewritten on every call, since ECO_REASON and the goals are make
# variables, and replaced only when its content changes.
$(ECO_CONFIG): $(ECO_BUILD)/changes.txt signoff/fraser_rqd.toml flow/scripts/eco_config.py FORCE
	$(PYTHON) flow/scripts/eco_config.py $(ECO_CONFIG_ARGS) \
	    --changes $(ECO_BUILD)/changes.txt --start $(TOP_FINAL_DEF) \
	    --cells-added $(ECO_MAX_CELLS_ADDED) --nets-rerouted $(ECO_MAX_NETS_REROUTED) --out $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECO_CONFIG): export ECO_REASON := $(ECO_REASON)

$(ECO_BENCH_CONFIG): $(ECO_DESIGN) signoff/fraser_rqd.toml flow/scripts/eco_config.py
	$(PYTHON) flow/scripts/eco_config.py $(ECO_CONFIG_ARGS) --bench-only --out $@

.PHONY: FORCE
FORCE:

# ===========================================================================
# Sign-off of the ECO
# ===========================================================================

# The partition is judged first, since the top's levels check reads its
# run; then the ECO top and the own checks that a change of the top can
# move. The ECO's run has the top's level name, so it is not recorded: its
# figures would replace the released top's in runs/signoff.csv.
ECO_SIGNOFF_REPORT := $(SIGNOFF_OUT)/fraser_rqd_eco/report.json

$(ECO_SIGNOFF_REPORT): $(ECO_CONFIG) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_NETLIST) $(ECO_DESIGN) $(ENGINE_SIGNOFF_REPORT)
	signoff run $(ECO_CONFIG) --out $(SIGNOFF_OUT)/fraser_rqd_eco -j $(SIGNOFF_CORES)

signoff-eco: $(ECO_SIGNOFF_REPORT)
	$(MAKE) --no-print-directory own-checks-eco

ECO_OWN_CHECKS  := check-flat-timing check-scan-top check-xstate check-clock-tree check-ir-top \
                   check-rc-correlation-top check-stage-margins

own-checks-eco: $(ECO_CONFIG)
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" CHECK_LAYOUT=final \
	    CHECKS_OUT=$(BUILD)/checks_eco CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/fraser_rqd_eco \
	    CHECK_TOP_DEF=$(ECO_FINAL_DEF) CHECK_TOP_ROUTED_DEF=$(ECO_FINAL_DEF) CHECK_TOP_RESULTS=$(ECO_RESULTS) \
	    CHECK_TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt CHECK_TOP_CONFIG=$(ECO_CONFIG) \
	    CHECK_TOP_RECORD=$(ECO_BUILD)/stage_slack.txt CHECK_TOP_STAGES=--eco \
	    CHECK_TOP_FILE=$(ECO_SRC)/rtl/top/fraser_rqd.sv CHECK_TOP_RTL="$(ECO_RTL)"

# The patched bench with coverage and mutants, as its sign-off runs them.
bench-eco: $(ECO_BENCH_CONFIG)
	signoff run $(ECO_BENCH_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    --out $(SIGNOFF_OUT)/fraser_rqd_eco.bench
