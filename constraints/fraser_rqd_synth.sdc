# ---------------------------------------------------------------------------
# fraser_rqd_synth.sdc   Cluster top constraints for synthesis
# ---------------------------------------------------------------------------

source constraints/fraser_rqd_func.sdc

# ===========================================================================
# Wire allowance
# ===========================================================================

# The bus reset and the interrupt pins stand on the north edge, and the
# register block in the central channel, about 190 um away over a
# partition. The combinational path from ahb_hresetn to ahb_irq takes that
# wire twice, which synthesis does not see, so here it gets 60 ps of logic
# at most. Synthesis then puts the reset at the last gate of the interrupt.
set_max_delay [expr {1100 + 1100 + 60}] -from [get_ports ahb_hresetn] -to [get_ports ahb_irq]
