# ---------------------------------------------------------------------------
# netlist_def.tcl   Synthesized netlist as an unplaced DEF
# ---------------------------------------------------------------------------

# Read by the crossing check, which needs the netlist and no placement.
foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(NETLIST_TOP)
write_def $::env(NETLIST_DEF)
