# ---------------------------------------------------------------------------
# case_blocked.sdc   Reset bound of the case-analysis test
# ---------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

set_input_delay 0 -clock clk [get_ports {rst_n scan_mode}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
