# CLOCKS
# clk_axi is the PLL's divide-by-2 of clk_core with rising edges aligned, so the
# two are timed together as single-cycle paths.
create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_axi -period 1777.6 -waveform {0 888.8} [get_ports clk_axi]
create_clock -name clk_dac0 -period 1017.2 [get_ports clk_dac0]
create_clock -name clk_dac1 -period 1017.2 [get_ports clk_dac1]
create_clock -name clk_dac2 -period 1017.2 [get_ports clk_dac2]
create_clock -name clk_dac3 -period 1017.2 [get_ports clk_dac3]
create_clock -name clk_orx -period 2034.5 [get_ports clk_orx]
set_clock_uncertainty -setup 25.0 [get_clocks clk_core]
set_clock_uncertainty -setup 53.4 [get_clocks clk_axi]
set_clock_uncertainty -setup 30.6 [get_clocks clk_dac*]
set_clock_uncertainty -setup 61.1 [get_clocks clk_orx]
set_clock_uncertainty -hold 8.0 [all_clocks]

# MODE
# Functional mode holds the scan enable and the reset bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set observation_reference pin
source constraints/lemhi_dpd_interfaces.sdc
source constraints/lemhi_dpd_crossings.sdc
