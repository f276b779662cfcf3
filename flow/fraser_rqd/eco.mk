# ---------------------------------------------------------------------------
# eco.mk   Release 1.1 ECO on the released top layout
# ---------------------------------------------------------------------------

ECO_BUILD       := $(BUILD)/fraser_rqd_eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_DESIGN      := $(ECO_BUILD)/design.json
ECO_RESULTS     := $(ECO_BUILD)/results/asap7/fraser_rqd/base
ECO_THREADS     ?= $(NUM_CORES)

.PHONY: eco eco-src eco-synth signoff-eco own-checks-eco bench-eco bench-eco-runs

# ===========================================================================
# Patched sources
# ===========================================================================

# The released RTL, bench and design description are copied and patched;
# the copy's design description names the copied files.
$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) $(wildcard design.json) $(TOP_RTL) $(wildcard tb/*.sv)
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

$(ECO_NETLIST): $(ECO_BUILD)/rtl.sha constraints/fraser_rqd_func.sdc tools/synth.tcl $(call setup_synth,fraser_rqd)
	mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,fraser_rqd,constraints/fraser_rqd_func.sdc,$(BUILD)/tech/fraser_rqd,$(ECO_BUILD)/synth,$(MACRO_LIBS),rqd_engine,$(ECO_RTL)) \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -40 $(ECO_BUILD)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_BUILD)/synth/synth.log

eco-synth: $(ECO_NETLIST)

# ===========================================================================
# Cones and layout ECO
# ===========================================================================

ECO_CONES       := $(ECO_BUILD)/cones.tcl

$(ECO_CONES): $(ECO_NETLIST) $(TOP_NETLIST) flow/scripts/eco_cones.py $(ENGINE_VIEWS)/rqd_engine_slow.lib
	$(PYTHON) flow/scripts/eco_cones.py --released $(TOP_NETLIST) --patched $(ECO_NETLIST) \
	    --macro-libs $(ENGINE_VIEWS)/rqd_engine_slow.lib $(MACRO_LIBS) --expect-outputs ahb_irq 'ahb_hrdata[3]' --out $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# The ECO runs in the stock flow's environment, in a work folder of its
# own, from a copy of the released final database. Its stage record starts
# from the release's, and the final step adds the ECO's line.
# The release's worst path runs from ahb_hresetn through the last gate of
# ahb_irq, so that gate and its reset input stay as they are.
ECO_KEEP_LAST   := ahb_irq ahb_hresetn

ECO_FLOW        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=flow/fraser_rqd/route.mk $(TOP_FLOW_ARGS) ENGINE_GDS=$(ENGINE_FINAL_GDS) \
                  WORK_HOME=$(ECO_BUILD) NUM_CORES=$(ECO_THREADS) \
                  STAGE_SLACK_RECORD=$(abspath $(ECO_BUILD))/stage_slack.txt POST_FINAL_REPORT_TCL=flow/scripts/eco_record.tcl

$(ECO_RESULTS)/5_0_eco_start.odb: $(TOP_FINAL_DEF)
	mkdir -p $(ECO_RESULTS)
	cp -p $(TOP_RESULTS)/6_final.odb $@
	cp -p $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc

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
# Sign-off of the ECO
# ===========================================================================

# The partition is judged first, since the ECO top's levels check reads
# its run; then the ECO top, whose figures go into runs/signoff.csv, and the
# own checks that a change of the top can move.
ECO_SIGNOFF_REPORT := $(SIGNOFF_OUT)/fraser_rqd_eco/report.json

$(ECO_SIGNOFF_REPORT): $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_NETLIST) $(ECO_DESIGN) $(ENGINE_SIGNOFF_REPORT)
	signoff run signoff/fraser_rqd_eco.toml --out $(SIGNOFF_OUT)/fraser_rqd_eco -j $(SIGNOFF_CORES) --record

signoff-eco: $(ECO_SIGNOFF_REPORT)
	$(MAKE) --no-print-directory own-checks-eco

ECO_OWN_CHECKS  := check-flat-timing check-scan-top check-xstate check-clock-tree check-ir-top \
                   check-rc-correlation-top check-stage-margins

own-checks-eco:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" CHECK_LAYOUT=final \
	    CHECKS_OUT=$(BUILD)/checks_eco CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/fraser_rqd_eco \
	    CHECK_TOP_DEF=$(ECO_FINAL_DEF) CHECK_TOP_ROUTED_DEF=$(ECO_FINAL_DEF) CHECK_TOP_RESULTS=$(ECO_RESULTS) \
	    CHECK_TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt CHECK_TOP_CONFIG=signoff/fraser_rqd_eco.toml \
	    CHECK_TOP_RECORD=$(ECO_BUILD)/stage_slack.txt CHECK_TOP_STAGES=--eco \
	    CHECK_TOP_FILE=$(ECO_SRC)/rtl/top/fraser_rqd.sv CHECK_TOP_RTL="$(ECO_RTL)"

# The patched bench with coverage and mutants, as its sign-off runs them,
# and its runs alone, as every landing runs them.
bench-eco: $(ECO_DESIGN)
	signoff run signoff/fraser_rqd_eco.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    --out $(SIGNOFF_OUT)/fraser_rqd_eco.bench

bench-eco-runs: $(ECO_DESIGN)
	signoff run signoff/fraser_rqd_eco.toml --only lock,design,bench -j $(NUM_CORES) \
	    --out $(SIGNOFF_OUT)/fraser_rqd_eco.runs
