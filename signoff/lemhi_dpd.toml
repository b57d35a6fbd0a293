include = "signoff/lemhi_dpd.limits.toml"
design = "designs/lemhi_dpd.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# PORT BUDGETS
# The specification's budgets hold in shift mode too, and the scan ports
# get 400 ps each way of the tester's 10 ns.

[[timing.port]]
name = "tx*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.89]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
output_ns = [0.0, 0.89]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdd_strobe"
modes = ["shift"]
input_ns = [0.0, 0.31]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "orx_data*"
modes = ["shift"]
input_ns = [0.0, 1.12]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "orx_sel*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac*"
modes = ["shift"]
output_ns = [0.0, 0.405]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "dpd_branch"
lef = "build/branch/dpd_branch.lef"
lib = { slow = "build/branch/dpd_branch_SS.lib", typical = "build/branch/dpd_branch_TT.lib", fast = "build/branch/dpd_branch_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lemhi_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lemhi_dpd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
