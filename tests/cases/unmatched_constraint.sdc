# The partition's functional constraints and one that matches nothing.
# scripts/flow_gate.sh must fail on it.
source constraints/dpd_branch_func.sdc
set_input_delay -clock clk_core 100 [get_ports smp_tdata_spare]
