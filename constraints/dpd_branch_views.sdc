# CLOCKS
create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_dac -period 1017.2 [get_ports clk_dac]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -setup 30.6 [get_clocks clk_dac]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Functional mode holds the scan enable and the reset bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/dpd_branch_interfaces.sdc
