# ---------------------------------------------------------------------------
# views.mk   Layout tool calls of the hand-off views
# ---------------------------------------------------------------------------

# The flow's databases open only in the layout tool, so every view written
# from them runs there, with the views' own thread count.

# $(call view_script,SCRIPT,LOG), variables passed in the environment
view_script = $(LAYPNR) -exit -no_init -no_splash -threads $(VIEW_THREADS) -log $(2) $(1) > $(2:.log=.out) 2>&1 \
              || (tail -20 $(2:.log=.out); exit 1)

# The top's flat timing against its models runs in the layout tool, which
# links the flat block through the cells' and SRAMs' LEFs and takes minutes
# a session where OpenSTA takes hours.
VIEW_FLAT_TIMER = $(LAYPNR)
VIEW_FLAT_LEFS  = $(VIEW_TECH_LEFS) $(VIEW_SRAM_LEFS)
