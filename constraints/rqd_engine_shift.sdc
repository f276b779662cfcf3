# ---------------------------------------------------------------------------
# rqd_engine_shift.sdc   Engine partition constraints, scan shift mode
# ---------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ===========================================================================
# Shift clock
# ===========================================================================

set shift_period 10000

create_clock -name shift -period $shift_period [get_ports clk_core]

set_clock_uncertainty -setup 35 [get_clocks shift]
set_clock_uncertainty -hold   8 [get_clocks shift]

# ===========================================================================
# On-chip variation
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ===========================================================================
# Mode
# ===========================================================================

# Shift mode: every scan flip-flop loads from its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open and the tester controls reset.
set_case_analysis 1 [get_ports scan_mode]

# ===========================================================================
# Port environment
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

# Each side of the boundary gets half of the shift period.
set half_period [expr {$shift_period / 2.0}]
set outside [at_mean_arrival shift]

set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]

set_input_delay  {*}$outside -max $half_period $shift_inputs
set_input_delay  {*}$outside -min 0            $shift_inputs
set_output_delay {*}$outside -max $half_period $shift_outputs
set_output_delay {*}$outside -min 0            $shift_outputs

