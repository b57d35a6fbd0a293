# CLOCKS
# The tester drives 100 MHz into both clock ports.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_dac -period 10000 [get_ports clk_dac]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Shift mode opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/dpd_branch_interfaces.sdc
source constraints/dpd_branch_drivers.sdc
