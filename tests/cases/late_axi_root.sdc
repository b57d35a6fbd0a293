# The top's functional constraints with the clk_axi root 200 ps late, so that
# every clk_axi register moves at least 120 ps from its clk_core partner.
# scripts/clock_plan.sh must fail the clk_axi alignment on it.
source constraints/lemhi_dpd_func.sdc
set_clock_latency -source 200 [get_clocks clk_axi]
