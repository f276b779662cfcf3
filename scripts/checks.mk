# ---------------------------------------------------------------------------
# checks.mk   Own checks of what the sign-off command does not measure
# ---------------------------------------------------------------------------

include tools/checks.mk

BUILD           ?= build
PYTHON          ?= python3
FLOW_HOME       ?= /opt/orfs/flow
KIT_DIR         ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_OUT     ?= $(BUILD)/signoff
CHECKS_OUT      ?= $(BUILD)/checks

# ===========================================================================
# Data
# ===========================================================================

# Each check takes the latest layout of a level: the final one once it is
# built, else the placed one. Every check prints the files it read. With
# CHECK_LAYOUT=final only the final layouts are read, as at sign-off.
CHECK_LAYOUT    ?= latest

latest = $(if $(filter final,$(CHECK_LAYOUT)),$(1),$(firstword $(wildcard $(1)) $(2)))
latest_of = $(if $(filter final,$(CHECK_LAYOUT)),$(1),$(firstword $(wildcard $(1) $(2)) $(3)))

CHECK_ENGINE_SIGNOFF ?= $(SIGNOFF_OUT)/rqd_engine
CHECK_TOP_SIGNOFF    ?= $(SIGNOFF_OUT)/fraser_rqd
CHECK_ENGINE_RESULTS ?= $(BUILD)/rqd_engine/results/asap7/rqd_engine/base
CHECK_TOP_RESULTS    ?= $(BUILD)/fraser_rqd/results/asap7/fraser_rqd/base

CHECK_ENGINE_DEF     ?= $(call latest,$(BUILD)/rqd_engine/rqd_engine_final.def,$(BUILD)/rqd_engine/rqd_engine_placed.def)
CHECK_TOP_DEF        ?= $(call latest,$(BUILD)/fraser_rqd/fraser_rqd_final.def,$(BUILD)/fraser_rqd/fraser_rqd_placed.def)
CHECK_ENGINE_NETLIST ?= $(call latest_of,$(CHECK_ENGINE_SIGNOFF)/layout/final.v,$(BUILD)/rqd_engine/rqd_engine_final.v,$(BUILD)/rqd_engine/rqd_engine_placed.v)
CHECK_TOP_NETLIST    ?= $(call latest_of,$(CHECK_TOP_SIGNOFF)/layout/final.v,$(BUILD)/fraser_rqd/fraser_rqd_final.v,$(BUILD)/fraser_rqd/fraser_rqd_placed.v)
CHECK_ENGINE_CHAINS  ?= $(BUILD)/rqd_engine/scan_chains.txt
CHECK_TOP_CHAINS     ?= $(BUILD)/fraser_rqd/scan_chains.txt
CHECK_ENGINE_SYNTH   ?= $(BUILD)/rqd_engine/synth/rqd_engine.v
CHECK_ENGINE_VIEWS   ?= $(BUILD)/rqd_engine/views
CHECK_ENGINE_LEF     ?= $(CHECK_ENGINE_VIEWS)/rqd_engine.lef
CHECK_ENGINE_ROUTED_DEF ?= $(BUILD)/rqd_engine/rqd_engine_final.def
CHECK_ENGINE_GRT_ENDPOINTS ?= $(BUILD)/rqd_engine/grt_endpoints.rpt
CHECK_TOP_CONFIG     ?= signoff/fraser_rqd.toml
CHECK_TOP_RECORD     ?= $(BUILD)/fraser_rqd/stage_slack.txt
CHECK_TOP_FILE       ?= rtl/top/fraser_rqd.sv
CHECK_TOP_RTL        ?= $(TOP_RTL)
CHECK_TOP_STAGES     ?=

CELL_MODELS     ?= $(KIT_DIR)/verilog/stdcell
MACRO_MODELS    := sim/models/fakeram7_64x256.sv sim/models/fakeram7_256x32.sv
KIT_LEFS        := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
ENGINES         := u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5

OWN_CHECKS      := check-scan-engine check-scan-top check-xstate check-partition-ready check-flat-timing check-slvt check-utilization \
                   check-channels check-clock-tree check-rc-correlation check-rc-correlation-top check-grt-correlation \
                   check-stage-margins check-ir-top check-spares-engine check-spares-top check-reset-crossings

.PHONY: own-checks test-checks $(OWN_CHECKS)

# ===========================================================================
# Scan shift through every chain
# ===========================================================================

check-scan-engine:
	$(PYTHON) scripts/scan_shift.py bench --level partition --top rqd_engine \
	    --netlist $(CHECK_ENGINE_NETLIST) --chains $(CHECK_ENGINE_CHAINS) \
	    --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	    --clock clk_core --hold rst_core_n=1 --out $(CHECKS_OUT)/scan_engine
	$(call simulate,$(NETLIST_SIMULATOR),$(CHECKS_OUT)/scan_engine,scan_shift_tb,simulation.log)
	$(PYTHON) scripts/scan_shift.py judge --out $(CHECKS_OUT)/scan_engine --log $(CHECKS_OUT)/scan_engine/simulation.log

check-scan-top:
	$(PYTHON) scripts/scan_shift.py bench --level top --top fraser_rqd \
	    --netlist $(CHECK_TOP_NETLIST) $(CHECK_ENGINE_NETLIST) \
	    --chains $(CHECK_TOP_CHAINS) --partition-chains $(CHECK_ENGINE_CHAINS) \
	    --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	    --clock clk_core clk_fabric --hold rst_core_n=1 ahb_hresetn=1 --out $(CHECKS_OUT)/scan_top
	$(call simulate,$(NETLIST_SIMULATOR),$(CHECKS_OUT)/scan_top,scan_shift_tb,simulation.log)
	$(PYTHON) scripts/scan_shift.py judge --out $(CHECKS_OUT)/scan_top --log $(CHECKS_OUT)/scan_top/simulation.log

# ===========================================================================
# Four-state simulation after reset
# ===========================================================================

check-xstate:
	$(PYTHON) scripts/xstate_reset.py bench --top fraser_rqd --top-file $(CHECK_TOP_FILE) \
	    --files $(CHECK_TOP_RTL) $(MACRO_MODELS) sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AO22x1_ASAP7_75t_R.sv sim/models/INVx1_ASAP7_75t_R.sv \
	    --clock clk_core=1.219 clk_fabric=2.5 --reset rst_core_n ahb_hresetn --hold ahb_hready=1 \
	    --inner-instance $(ENGINES) --inner-port din_ready din_state dout_valid dout_first ctl_rvalid \
	    --out $(CHECKS_OUT)/xstate
	$(call simulate,$(RTL_SIMULATOR),$(CHECKS_OUT)/xstate,xstate_reset_tb,simulation.log)
	$(PYTHON) scripts/xstate_reset.py judge --log $(CHECKS_OUT)/xstate/simulation.log

# ===========================================================================
# Flat timing across the hierarchy, and clock trees
# ===========================================================================

# Both read the sign-off command's final netlists and parasitics of both
# levels, one session per mode and corner. The flat sessions run in
# OpenSTA, the sign-off command's own timer (tools/README.rst, section 4,
# gives the reason), two at a time; each takes about 8 GB.
FLAT_TIMING_TOOL ?= sta -exit -no_init -no_splash -threads $(CHECK_THREADS)
FLAT_TIMING_JOBS ?= 2

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py run --engine-signoff $(CHECK_ENGINE_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF) \
	    --config $(CHECK_TOP_CONFIG) --setup $(BUILD)/tech/fraser_rqd/setup.json --kit-dir $(KIT_DIR) \
	    --engines $(ENGINES) --out $(CHECKS_OUT)/flat_timing --tool "$(FLAT_TIMING_TOOL)" --tool-log output \
	    --jobs $(FLAT_TIMING_JOBS)

check-clock-tree:
	$(PYTHON) scripts/clock_tree.py --engine-signoff $(CHECK_ENGINE_SIGNOFF) --top-signoff $(CHECK_TOP_SIGNOFF) \
	    --engine-sdc constraints/rqd_engine_func.sdc --top-sdc constraints/fraser_rqd_func.sdc \
	    --setup $(BUILD)/tech/fraser_rqd/setup.json --kit-dir $(KIT_DIR) --engines $(ENGINES) \
	    --out $(CHECKS_OUT)/clock_tree --tool "$(TIMING_TOOL)"

# ===========================================================================
# Ready rule at each partition
# ===========================================================================

# The sign-off bench may not reach inside the design, so the partitions'
# ready checkers run in a bench top of their own, on the ready run.
check-partition-ready:
	mkdir -p $(CHECKS_OUT)/partition_ready
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(CHECKS_OUT)/partition_ready/files.f
	ls sim/models/*.sv tb/*.sv >> $(CHECKS_OUT)/partition_ready/files.f
	$(call simulate_top,$(RTL_SIMULATOR),$(CHECKS_OUT)/partition_ready/files.f,fraser_rqd_probe_tb,+test=ready,$(CHECKS_OUT)/partition_ready/simulation.log)
	grep "BENCH" $(CHECKS_OUT)/partition_ready/simulation.log | tail -1
	grep -q "BENCH PASS" $(CHECKS_OUT)/partition_ready/simulation.log

# ===========================================================================
# Layout targets
# ===========================================================================

check-slvt:
	$(PYTHON) scripts/slvt_share.py --def rqd_engine=$(CHECK_ENGINE_DEF) fraser_rqd=$(CHECK_TOP_DEF) \
	    --copies rqd_engine=6

check-utilization:
	$(PYTHON) scripts/utilization.py --def $(CHECK_ENGINE_DEF) --netlist $(CHECK_ENGINE_SYNTH) --lef $(KIT_LEFS)

check-channels:
	$(PYTHON) scripts/channels.py --def $(CHECK_TOP_DEF) --block-lef $(CHECK_ENGINE_LEF) --block rqd_engine

# ===========================================================================
# Spare cell modules
# ===========================================================================

CHECK_ENGINE_SPARES ?= flow/rqd_engine/spares.txt
CHECK_TOP_SPARES    ?= flow/fraser_rqd/spares.txt

check-spares-engine:
	$(PYTHON) scripts/check_spares.py --def $(CHECK_ENGINE_DEF) --lef $(KIT_LEFS) --spares $(CHECK_ENGINE_SPARES) \
	    --json $(CHECKS_OUT)/spares_engine.json

check-spares-top:
	$(PYTHON) scripts/check_spares.py --def $(CHECK_TOP_DEF) --lef $(KIT_LEFS) $(CHECK_ENGINE_LEF) \
	    --spares $(CHECK_TOP_SPARES) --json $(CHECKS_OUT)/spares_top.json

# ===========================================================================
# Uses of the reset synchronizers of the other domain
# ===========================================================================

# The sign-off crossing check stops at a reset synchronizer's asynchronously
# cleared stages, so their use as data in the top's own domain is traced
# here. Each may feed a synchronizer and the control crossing's own side.
# The core side's interrupt lines may take the fabric reset directly, since
# it holds them reset for the cycles after any split edge.
RESET_CROSSING_RULES := \
    --rule 'u_core_reset_at_fabric.reset_stage2*=u_core_in_reset_sync.sync_stage1*,u_command_fifo.*,u_response_fifo.*' \
    --rule 'u_fabric_reset_at_core.reset_stage2*=u_ctl_bridge.fabric_run[[]0[]]*,u_ctl_bridge.u_enable_sync.*,u_ctl_bridge.irq_request*,u_ctl_bridge.g_irq_line*,u_command_fifo.*,u_response_fifo.*'

check-reset-crossings:
	$(PYTHON) scripts/check_reset_crossings.py --netlist $(CHECK_TOP_NETLIST) --top fraser_rqd \
	    $(addprefix --lib ,$(shell cat $(BUILD)/tech/fraser_rqd/libs_slow.txt)) \
	    --macro-lib $(CHECK_ENGINE_VIEWS)/rqd_engine_slow.lib $(RESET_CROSSING_RULES)

# ===========================================================================
# Correlation of the flow's estimates with sign-off
# ===========================================================================

# The routed partition is extracted afresh by OpenRCX, an open tool, which
# reads the layout as DEF.
check-rc-correlation:
	$(PYTHON) scripts/rc_correlation.py --def $(CHECK_ENGINE_ROUTED_DEF) --lef $(KIT_LEFS) \
	    --layer-rc $(BUILD)/tech/rqd_engine/layer_rc.tcl --setup $(BUILD)/tech/rqd_engine/setup.json \
	    --rules $(KIT_DIR)/rcx_patterns.rules --out $(CHECKS_OUT)/rc_correlation

# The top holds the partitions as abstracts without wires, so a net into a
# partition is extracted as far as its pin and no partition wire lies under
# the top's. Only M6 and M7 are judged there, because the top's M2 to M5
# take the partition's factors.
CHECK_TOP_ROUTED_DEF ?= $(BUILD)/fraser_rqd/fraser_rqd_final.def

check-rc-correlation-top:
	$(PYTHON) scripts/rc_correlation.py --def $(CHECK_TOP_ROUTED_DEF) --lef $(KIT_LEFS) $(CHECK_ENGINE_LEF) \
	    --layer-rc $(BUILD)/tech/fraser_rqd/layer_rc.tcl --setup $(BUILD)/tech/fraser_rqd/setup.json --layers M6 M7 \
	    --rules $(KIT_DIR)/rcx_patterns.rules --out $(CHECKS_OUT)/rc_correlation_top

check-grt-correlation:
	$(PYTHON) scripts/stage_slack.py grt --level rqd_engine --results $(CHECK_ENGINE_RESULTS) \
	    --signoff $(CHECK_ENGINE_SIGNOFF) --sdc constraints/rqd_engine_func.sdc \
	    --setup $(BUILD)/tech/rqd_engine/setup.json --layer-rc $(BUILD)/tech/rqd_engine/layer_rc.tcl \
	    --grt-endpoints $(CHECK_ENGINE_GRT_ENDPOINTS) \
	    --kit-dir $(KIT_DIR) --out $(CHECKS_OUT)/grt_correlation --tool "$(TIMING_TOOL)"

# Both levels run, whatever the first gives.
check-stage-margins:
	status=0; \
	$(PYTHON) scripts/stage_slack.py margins --level rqd_engine --results $(CHECK_ENGINE_RESULTS) \
	    --signoff $(CHECK_ENGINE_SIGNOFF) --sdc constraints/rqd_engine_func.sdc \
	    --setup $(BUILD)/tech/rqd_engine/setup.json --layer-rc $(BUILD)/tech/rqd_engine/layer_rc.tcl \
	    --record $(BUILD)/rqd_engine/stage_slack.txt \
	    --kit-dir $(KIT_DIR) --out $(CHECKS_OUT)/stage_margins/rqd_engine --tool "$(TIMING_TOOL)" || status=1; \
	$(PYTHON) scripts/stage_slack.py margins --level fraser_rqd --results $(CHECK_TOP_RESULTS) \
	    --signoff $(CHECK_TOP_SIGNOFF) --sdc constraints/fraser_rqd_func.sdc \
	    --setup $(BUILD)/tech/fraser_rqd/setup.json --layer-rc $(BUILD)/tech/fraser_rqd/layer_rc.tcl \
	    --extra-lib slow=$(CHECK_ENGINE_VIEWS)/rqd_engine_slow.lib fast=$(CHECK_ENGINE_VIEWS)/rqd_engine_fast.lib \
	    --record $(CHECK_TOP_RECORD) $(CHECK_TOP_STAGES) \
	    --kit-dir $(KIT_DIR) --out $(CHECKS_OUT)/stage_margins/fraser_rqd --tool "$(TIMING_TOOL)" || status=1; \
	exit $$status

# ===========================================================================
# All checks, and their own tests
# ===========================================================================

# Every check runs, whatever the others give; the summary lists each.
CHECKS_MAKEFILE ?= Makefile

own-checks:
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/summary.txt
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check > $(CHECKS_OUT)/$$check.log 2>&1; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    printf "%-4s  %-26s %s\n" $$verdict $$check "$$(grep -E '^[a-z_]+: .*(PASS|FAIL)' $(CHECKS_OUT)/$$check.log | tail -1)" \
	        >> $(CHECKS_OUT)/summary.txt; \
	done
	@cat $(CHECKS_OUT)/summary.txt
	@! grep -q "^FAIL" $(CHECKS_OUT)/summary.txt

# Each check is seen to fail on a bad input from tests/cases.
test-checks:
	CHECKS_NETLIST_SIMULATOR="$(NETLIST_SIMULATOR)" CHECKS_RTL_SIMULATOR="$(RTL_SIMULATOR)" \
	CHECKS_TIMING_TOOL="$(TIMING_TOOL)" CHECKS_KIT_DIR=$(KIT_DIR) \
	    $(PYTHON) -m pytest -q tests/test_checks.py tests/test_spef.py tests/test_compare_model.py tests/test_eco_config.py

# ===========================================================================
# Drop of the top's grid with the partitions' current over their pins
# ===========================================================================

# Each partition at the power of its own sign-off run, the top's cells at
# theirs from the top's run, fed at the committed bump feed points.
check-ir-top:
	$(PYTHON) scripts/ir_top.py --def $(CHECK_TOP_ROUTED_DEF) --lef $(KIT_LEFS) $(CHECK_ENGINE_LEF) \
	    --power $(CHECK_TOP_SIGNOFF)/power/instances.tsv --partition-report $(CHECK_ENGINE_SIGNOFF)/report.json \
	    --sources signoff/fraser_rqd.power.toml --limits signoff/fraser_rqd.limits.toml --set-rc $(KIT_DIR)/setRC.tcl \
	    --out $(CHECKS_OUT)/ir_top --tool "$(TIMING_TOOL)"
