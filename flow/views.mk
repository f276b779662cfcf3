# ---------------------------------------------------------------------------
# views.mk   Hand-off views of both levels, with their read-back
# ---------------------------------------------------------------------------

include tools/views.mk

VIEWS_OUT       ?= $(BUILD)/views
VIEW_THREADS    ?= 2
VIEW_MODES      := func shift
VIEW_CORNERS    := ss tt ff

# The kit has one set of extraction rules, which sign-off uses at every
# corner, so each level has one extraction corner.
VIEW_RC_CORNER  := nom
VIEW_RC_RULES   := $(KIT_DIR)/rcx_patterns.rules
VIEW_OPENROAD   ?= openroad -exit -no_init -no_splash -threads $(VIEW_THREADS)

VIEW_TECH_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
VIEW_SRAM_LEFS  := $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram7_256x32.lef

# Clock uncertainty, the limit of a difference between model and flat timing
VIEW_COMPARE_LIMIT_PS ?= 35

ENGINE_VIEWS_OUT := $(VIEWS_OUT)/rqd_engine
TOP_VIEWS_OUT    := $(VIEWS_OUT)/fraser_rqd

.PHONY: views views-compare views-spef

# ===========================================================================
# Corners and modes
# ===========================================================================

# Models are named LEVEL_MODE_CORNER.lib, so a stem holds mode and corner.
view_mode       = $(word 1,$(subst _, ,$(1)))
view_corner     = $(word 2,$(subst _, ,$(1)))
view_role       = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

# $(call view_cell_libs,SETUP_DIR,CORNER): standard cells of the set-up
view_cell_libs  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["libs_" + sys.argv[2]]))' \
                    $(1)/setup.json $(call view_role,$(2)))

# ===========================================================================
# Views of one level
# ===========================================================================

# $(call level_views,LEVEL,OUT,FINAL_DEF,ODB,GDS,SETUP_DIR,MACRO_LIBS,DEF_LEFS)
# MACRO_LIBS may hold a %, which stands for the model's mode and corner.
define level_views

$(2)/$(1).lef $(2)/$(1).v $(2)/$(1)_physical.v &: $(3) flow/scripts/view_layout.tcl
	mkdir -p $(2)/logs
	VIEW_ODB=$(4) VIEW_LEF=$(2)/$(1).lef VIEW_NETLIST=$(2)/$(1).v VIEW_PHYSICAL_NETLIST=$(2)/$(1)_physical.v \
	    $$(call view_script,flow/scripts/view_layout.tcl,$(2)/logs/layout.log)

# The parasitics are extracted as at sign-off, in OpenROAD from the final
# DEF, because the layout tool's own extractor gives other values.
$(2)/$(1)_$(VIEW_RC_CORNER).spef: $(3) $(8) $(6)/layer_rc.tcl flow/scripts/view_spef.tcl
	mkdir -p $(2)/logs
	VIEW_LEFS="$(8)" VIEW_DEF=$(3) VIEW_LAYER_RC=$(6)/layer_rc.tcl \
	VIEW_RC_CORNER=$(VIEW_RC_CORNER) VIEW_RC_RULES=$(VIEW_RC_RULES) VIEW_SPEF=$$@ \
	    $(VIEW_OPENROAD) -log $(2)/logs/spef.log flow/scripts/view_spef.tcl > $(2)/logs/spef.out 2>&1 \
	    || (tail -20 $(2)/logs/spef.out; exit 1)

$(2)/$(1).gds: $(3)
	mkdir -p $(2)
	cp -p $(5) $$@

# The models read the mode's constraints without set_driving_cell.
$(2)/work/$(1)_%_model.sdc: constraints/$(1)_%.sdc
	mkdir -p $(2)/work
	sed '/^set_driving_cell/d' $$< > $$@
	! grep -n set_driving_cell $$@

# The sign-off SDC as committed. It sources the sign-off helper, which must
# be at the same path where the view is read.
$(2)/$(1)_%.sdc: constraints/$(1)_%.sdc
	mkdir -p $(2)
	( echo "# Copied from $$< as signed off. It sources $$$$(grep -h '^source' $$<)"; \
	  echo "# for at_mean_arrival, which must be at that path where this file is read."; cat $$< ) > $$@

# Each mode and corner is written in a session of its own.
$(2)/$(1)_%.lib: $(3) $(2)/$(1)_$(VIEW_RC_CORNER).spef $(2)/work/$(1)_func_model.sdc $(2)/work/$(1)_shift_model.sdc \
                 flow/scripts/view_model.tcl $(7)
	VIEW_LIBS="$$(call view_cell_libs,$(6),$$(call view_corner,$$*)) $$(subst %,$$*,$(7))" \
	VIEW_ODB=$(4) VIEW_SPEF=$(2)/$(1)_$(VIEW_RC_CORNER).spef VIEW_SDC=$(2)/work/$(1)_$$(call view_mode,$$*)_model.sdc \
	VIEW_LIB=$$@ VIEW_LIBRARY=$(1)_$$* VIEW_CELL=$(1) \
	    $$(call view_script,flow/scripts/view_model.tcl,$(2)/logs/model_$$*.log)

$(1)_VIEW_FILES := $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v $(2)/$(1)_physical.v $(2)/$(1)_$(VIEW_RC_CORNER).spef \
                   $(foreach mode,$(VIEW_MODES),$(2)/$(1)_$(mode).sdc) \
                   $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(mode)_$(corner).lib))

endef

$(eval $(call level_views,rqd_engine,$(ENGINE_VIEWS_OUT),$(ENGINE_FINAL_DEF),$(ENGINE_RESULTS)/6_final.odb,$(ENGINE_FINAL_GDS),$(BUILD)/tech/rqd_engine,$(MACRO_LIBS),$(VIEW_TECH_LEFS) $(VIEW_SRAM_LEFS)))

# The top's models time each partition by its own model of the same mode
# and corner. Its DEF is read with the partition abstract that its layout
# used.
$(eval $(call level_views,fraser_rqd,$(TOP_VIEWS_OUT),$(TOP_FINAL_DEF),$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL_GDS),$(TOP_SETUP),$(ENGINE_VIEWS_OUT)/rqd_engine_%.lib,$(VIEW_TECH_LEFS) $(VIEW_SRAM_LEFS) $(ENGINE_VIEW_DIR)/rqd_engine.lef))

# ===========================================================================
# Read-back
# ===========================================================================

# Each view is read once by a tool that would use it. Physical verification
# of the netlist against the GDS is the sign-off run's lvs check.
views: $(rqd_engine_VIEW_FILES) $(fraser_rqd_VIEW_FILES)
	$(PYTHON) flow/scripts/check_views.py --level rqd_engine --views $(ENGINE_VIEWS_OUT) --threads $(VIEW_THREADS) \
	    --lefs $(VIEW_TECH_LEFS) $(VIEW_SRAM_LEFS) --cell-libs $(call view_cell_libs,$(BUILD)/tech/rqd_engine,ss) \
	    --macro-libs $(MACRO_LIBS) --supply-layer M5 --gds-cells fakeram7_64x256:8:abstract fakeram7_256x32:4:abstract
	$(PYTHON) flow/scripts/check_views.py --level fraser_rqd --views $(TOP_VIEWS_OUT) --threads $(VIEW_THREADS) \
	    --lefs $(VIEW_TECH_LEFS) $(ENGINE_VIEWS_OUT)/rqd_engine.lef --cell-libs $(call view_cell_libs,$(TOP_SETUP),ss) \
	    --block rqd_engine:$(ENGINE_VIEWS_OUT) --supply-layer M9 \
	    --gds-cells rqd_engine:6 fakeram7_64x256:48:abstract fakeram7_256x32:24:abstract

# ===========================================================================
# Partition model against flat timing
# ===========================================================================

# The partition's models of each mode and corner, against the routed
# netlist and parasitics under the same constraints. Both modes run before
# the target fails.
views-compare: $(rqd_engine_VIEW_FILES)
	status=0; \
	for mode in $(VIEW_MODES); do \
	    $(PYTHON) flow/scripts/compare_model.py --level rqd_engine --views $(ENGINE_VIEWS_OUT) --threads $(VIEW_THREADS) \
	        --mode $$mode --limit $(VIEW_COMPARE_LIMIT_PS) --macro-libs $(MACRO_LIBS) \
	        $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(call view_cell_libs,$(BUILD)/tech/rqd_engine,$(corner))) \
	        || status=1; \
	done; \
	exit $$status

# The top's models against its flat timing, partitions included.
include flow/views_top.mk

# ===========================================================================
# Parasitics against sign-off
# ===========================================================================

# Sign-off extracts once and reads that SPEF at every corner. Each level's
# hand-off SPEF must equal it net by net, and the target fails where the
# sign-off run has not written it.
VIEW_SPEF_LEVELS := rqd_engine fraser_rqd

views-spef: $(foreach level,$(VIEW_SPEF_LEVELS),$(VIEWS_OUT)/$(level)/$(level)_$(VIEW_RC_CORNER).spef)
	status=0; \
	for level in $(VIEW_SPEF_LEVELS); do \
	    signoff_spef=$(SIGNOFF_OUT)/$$level/parasitics/SS.spef; \
	    for corner in TT FF; do \
	        cmp $$signoff_spef $(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef || status=1; \
	    done; \
	    $(PYTHON) flow/scripts/compare_spef.py --level $$level --reference $$signoff_spef \
	        --candidate $(VIEWS_OUT)/$$level/$${level}_$(VIEW_RC_CORNER).spef > $(VIEWS_OUT)/$$level/spef_vs_signoff.txt || status=1; \
	    cat $(VIEWS_OUT)/$$level/spef_vs_signoff.txt; \
	done; \
	exit $$status

# make views runs the comparison once a sign-off run has written both levels'
# parasitics, and says so where it has not.
ifeq ($(words $(wildcard $(foreach level,$(VIEW_SPEF_LEVELS),$(SIGNOFF_OUT)/$(level)/parasitics/SS.spef))),$(words $(VIEW_SPEF_LEVELS)))
views: views-spef
else
views: views-spef-absent
endif

.PHONY: views-spef-absent
views-spef-absent:
	@echo "views: no sign-off parasitics of both levels under $(SIGNOFF_OUT), so the hand-off SPEF is not compared; make views-spef fails until they exist"

# ===========================================================================
# Manifest
# ===========================================================================

# SHA-256 of every hand-off view of both levels
VIEWS_MANIFEST := $(BUILD)/views_manifest.txt

.PHONY: views-manifest
views-manifest: $(rqd_engine_VIEW_FILES) $(fraser_rqd_VIEW_FILES)
	{ echo "# SHA-256 of the hand-off views, written by make views-manifest from $(BUILD)"; \
	  cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(rqd_engine_VIEW_FILES) $(fraser_rqd_VIEW_FILES)); } > $(VIEWS_MANIFEST)
	cat $(VIEWS_MANIFEST)

# ===========================================================================
# Partition abstract against an earlier release
# ===========================================================================

# A new release drops in where the last one stands only if the partition's
# outline, pins and pin order are unchanged. LEF_REFERENCE names the LEF of
# the release to compare with, from a build of that release's commit.
.PHONY: views-lef-compare
views-lef-compare: $(ENGINE_VIEWS_OUT)/rqd_engine.lef
	@test -n "$(LEF_REFERENCE)" || { echo "views-lef-compare: LEF_REFERENCE must name the earlier release's LEF"; exit 1; }
	$(PYTHON) flow/scripts/compare_lef.py --cell rqd_engine --reference $(LEF_REFERENCE) --new $(ENGINE_VIEWS_OUT)/rqd_engine.lef
