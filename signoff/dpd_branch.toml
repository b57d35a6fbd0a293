include = "signoff/dpd_branch.limits.toml"
design = "designs/dpd_branch.json"

[files]
synth = "build/branch/synth.v"
odb = "build/branch/final.odb"
gds = "build/branch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_branch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_branch_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
