# ---------------------------------------------------------------------------
# fraser_rqd_flow.sdc   Cluster top constraints for the layout flow
# ---------------------------------------------------------------------------

source constraints/fraser_rqd_func.sdc

# The layout flow times one mode. Freeing the scan enable there lets the
# scan paths between flip-flops and into the partitions get their hold
# repair beside the functional paths; the shift mode itself is judged at
# sign-off.
unset_case_analysis [get_ports scan_en]

# The scan enable itself changes only between shift and capture cycles at
# the shift clock's period, which shift mode judges. Timed here against
# clk_core, its tree across the die would be held to a functional cycle that
# it never has.
set_false_path -setup -from [get_ports scan_en]

# In shift mode one tester clock drives both clock ports, and the chains
# pass between the core and fabric registers. Hold between the two clocks is
# therefore timed here, so that those links get their hold buffers; the
# functional crossings only gain a little delay within their bounds.
unset_path_exceptions -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Slew target of the repairs
# The library's 320 ps limit is what sign-off judges. The routed repair
# prices most nets by a quick extraction, about 2% off, and let five pins of
# one long channel net end at 327 ps. Every repair in the flow therefore
# works to 300 ps, which covers that error on the longest channel wires.
set_max_transition 300 [current_design]
