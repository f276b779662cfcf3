# ---------------------------------------------------------------------------
# floorplan_setup.tcl   Cell list and margin ahead of floorplan repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] stage_margin.tcl]
stage_margin floorplan

# Kept kit cells
# The reset synchronizers' bypass multiplexers are kit cells that the RTL
# instantiates, so that case analysis on scan_mode blocks the raw reset.
# Repair must neither resize nor replace them.
set kept_cells [get_cells -quiet -hierarchical {*u_bypass_mux *u_select_inv}]
if {[llength $kept_cells] > 0} {
    set_dont_touch $kept_cells
    puts "floorplan_setup: [llength $kept_cells] kept kit cells set dont_touch"
}
