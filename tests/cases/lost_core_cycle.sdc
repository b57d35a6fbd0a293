# The top's functional constraints with 500 ps of the clk_core cycle lost to
# uncertainty, which no crossbar or table path can spare.
# scripts/flat_timing.sh must fail setup on it.
source constraints/lemhi_dpd_func.sdc
set_clock_uncertainty -setup 500 [get_clocks clk_core]
