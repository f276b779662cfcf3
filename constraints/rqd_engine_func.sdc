# ---------------------------------------------------------------------------
# rqd_engine_func.sdc   Engine partition constraints, functional mode
# ---------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ===========================================================================
# clk_core
# ===========================================================================

set core_period 1219

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold   8 [get_clocks clk_core]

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

# Functional mode: scan shift and scan test control are held inactive.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the clock gates and reset paths see no test control.
set_case_analysis 0 [get_ports scan_mode]

# ===========================================================================
# Port environment
# ===========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================

# Every port is registered on both sides of the boundary, so each side
# gets half a period.
set half_period [expr {$core_period / 2.0}]
set outside [at_mean_arrival clk_core]

# symbols from the dispatcher
set din_inputs [get_ports {din_valid din_first din_data[*] din_esi[*] din_k[*] din_tag[*] din_abort}]
set_input_delay  {*}$outside -max $half_period $din_inputs
set_input_delay  {*}$outside -min 0            $din_inputs
set_output_delay {*}$outside -max $half_period [get_ports {din_ready din_state[*]}]
set_output_delay {*}$outside -min 0            [get_ports {din_ready din_state[*]}]

# recovered symbols to the collector
set dout_outputs [get_ports {dout_valid dout_first dout_data[*] dout_esi[*] dout_tag[*]}]
set_output_delay {*}$outside -max $half_period $dout_outputs
set_output_delay {*}$outside -min 0            $dout_outputs
set_input_delay  {*}$outside -max $half_period [get_ports dout_ready]
set_input_delay  {*}$outside -min 0            [get_ports dout_ready]

# control port
set ctl_inputs [get_ports {ctl_valid ctl_write ctl_addr[*] ctl_wdata[*]}]
set_input_delay  {*}$outside -max $half_period $ctl_inputs
set_input_delay  {*}$outside -min 0            $ctl_inputs
set_output_delay {*}$outside -max $half_period [get_ports {ctl_rdata[*] ctl_rvalid}]
set_output_delay {*}$outside -min 0            [get_ports {ctl_rdata[*] ctl_rvalid}]

# reset from the top's synchronizer, into one register
set_input_delay  {*}$outside -max $half_period [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0            [get_ports rst_core_n]

# scan
set_input_delay  {*}$outside -max $half_period [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
