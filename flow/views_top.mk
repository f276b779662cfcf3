# ---------------------------------------------------------------------------
# views_top.mk   Block timing models against flat timing
# ---------------------------------------------------------------------------

.PHONY: views-compare-top

# OpenSTA takes hours a session for the flat block's port figures. A timer
# that links through a database needs the LEFs as well.
VIEW_FLAT_TIMER ?= sta
VIEW_FLAT_LEFS  ?=

# ===========================================================================
# Block model against flat timing
# ===========================================================================

# The block's models of each mode and corner, against the routed netlists
# and parasitics of the top and of every partition under the same
# constraints. The flat sessions hold the whole block and take several GB
# each, so they run one at a time. Both modes run before the target fails.
views-compare-top: $(rqd_engine_VIEW_FILES) $(fraser_rqd_VIEW_FILES)
	status=0; \
	for mode in $(VIEW_MODES); do \
	    $(PYTHON) flow/scripts/compare_model.py --level fraser_rqd --views $(TOP_VIEWS_OUT) --threads $(VIEW_THREADS) \
	        --mode $$mode --limit $(VIEW_COMPARE_LIMIT_PS) --macro-libs $(MACRO_LIBS) \
	        --block rqd_engine:$(ENGINE_VIEWS_OUT) --flat-tool $(VIEW_FLAT_TIMER) $(if $(VIEW_FLAT_LEFS),--lefs $(VIEW_FLAT_LEFS)) \
	        $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(call view_cell_libs,$(TOP_SETUP),$(corner))) \
	        || status=1; \
	done; \
	exit $$status
