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

# ===========================================================================
# Clock tree allowance
# ===========================================================================

# Before the tree is built the clocks are ideal, so floorplan and placement
# see neither the tree's skew nor its on-chip variation. The top's registers
# are clocked about 650 ps after the clock ports at SS, within 25 ps of their
# mean, and a port budget counts from that mean, so the 5% derates and the
# skew take 60 ps or more from a port path once the tree is built, and more
# from a clock gate's enable, whose clock arrives ahead of the registers.
# Until then setup gets 100 ps more uncertainty. The constraints read behind
# the tree set it back.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set tree_allowance 100
    set_clock_uncertainty -setup [expr {35 + $tree_allowance}] [get_clocks {clk_core clk_fabric}]
}

# Slew target of the repairs
# The library's 320 ps limit is what sign-off judges. The routed repair
# prices most nets by a quick extraction, about 2% off, and let five pins of
# one long channel net end at 327 ps. Every repair in the flow therefore
# works to 300 ps, which covers that error on the longest channel wires.
set_max_transition 300 [current_design]
