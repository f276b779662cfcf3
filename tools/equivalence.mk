# ---------------------------------------------------------------------------
# equivalence.mk   Equivalence of the placed partition netlist with the RTL
# ---------------------------------------------------------------------------

# make -f tools/equivalence.mk ENGINE_RTL=.. ENGINE_PLACED_V=.. ENGINE_BUILD=.. MACRO_LIBS=.. SETUP_DIR=..

include tools/tools.mk

PYTHON          ?= python3

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
CHECK_DIR       := $(realpath $(ENGINE_BUILD))/eqcheck
CELL_LIBS       := $(shell cat $(SETUP_DIR)/libs_slow.txt)

empty           :=
space           := $(empty) $(empty)
comma           := ,

.PHONY: check

check: $(CHECK_DIR)/job.yaml
	rm -rf $(CHECK_DIR)/certificate
	cd $(CHECK_DIR) && $(call equivalence,job.yaml) --keep certificate > eqcheck.log 2>&1; \
	    status=$$?; tail -20 $(CHECK_DIR)/eqcheck.log; exit $$status

# reference: the RTL without the scan outputs, which only layout drives
$(CHECK_DIR)/in/ref.v: $(ENGINE_RTL)
	mkdir -p $(CHECK_DIR)/in
	$(GATESYN) ref --top rqd_engine --remove-port scan_out --threads $(TOOL_THREADS) \
	    $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) -o $@ $(ENGINE_RTL) > $(CHECK_DIR)/ref.log 2>&1 \
	    || (tail -20 $(CHECK_DIR)/ref.log; exit 1)

# candidate: the placed netlist with the scan outputs turned into wires
$(CHECK_DIR)/in/net.v: $(ENGINE_PLACED_V)
	mkdir -p $(CHECK_DIR)/in
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); head, rest = text.split(");", 1); \
	    head = re.sub(r",\s*scan_out\b", "", head); \
	    rest = re.sub(r"^(\s*)output (\[7:0\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M); \
	    open(sys.argv[2], "w").write(head + ");" + rest)' $(ENGINE_PLACED_V) $@

$(CHECK_DIR)/job.yaml: $(CHECK_DIR)/in/ref.v $(CHECK_DIR)/in/net.v tools/equivalence.mk
	rm -rf $(CHECK_DIR)/in/stages
	cp -r $(ENGINE_BUILD)/synth/stages $(CHECK_DIR)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rqd_engine'"; \
	  echo "verilog_design2_top: 'rqd_engine'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(CELL_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: check.log" ) > $@
