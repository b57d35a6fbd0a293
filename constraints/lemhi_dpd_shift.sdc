# CLOCKS
# The tester drives 100 MHz into every clock port.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_dac0 -period 10000 [get_ports clk_dac0]
create_clock -name clk_dac1 -period 10000 [get_ports clk_dac1]
create_clock -name clk_dac2 -period 10000 [get_ports clk_dac2]
create_clock -name clk_dac3 -period 10000 [get_ports clk_dac3]
create_clock -name clk_orx -period 10000 [get_ports clk_orx]
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Shift mode opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set observation_reference mean
source constraints/lemhi_dpd_interfaces.sdc
source constraints/lemhi_dpd_crossings.sdc
