include = "signoff/lemhi_dpd.limits.toml"
design = "designs/lemhi_dpd.json"
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
