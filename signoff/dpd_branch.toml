include = "signoff/dpd_branch.limits.toml"
design = "designs/dpd_branch.json"

[files]
synth = "build/branch/synth.v"
odb = "build/branch/final.odb"
gds = "build/branch/final.gds"

# PORT BUDGETS
# Derived from the top's budgets in the specification (Port budgets).

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbar_out_*"
output_ns = [-0.03, 0.66]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "xbar_in_*"
input_ns = [0.03, 0.69]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tbl_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_mute"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "act_*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_idle_req"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "status_dac_rst"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "status_underrun"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_t*"
output_ns = [0.0, 0.455]
against = "pin"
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

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_ptr[4]", "u_fifo.read_gray", "u_fifo.read_ptr[4]"]
reason = "The FIFO pointers cross in Gray code through one sync_2ff per bit, so at most one bit changes per write or read (specification, Branch datapath and Crossings). The top bit of a Gray count equals that of the binary count, so synthesis keeps write_ptr[4] and read_ptr[4] for both."

[[crossing]]
scheme = "synchroniser"
from = ["dac_idle_req"]
to = ["u_idle_sync.meta"]
reason = "The idle request comes from a register on the top's ungated clk_core. It rises after the flush and stays high until the branch transmits again, so a single sync_2ff is enough (specification, Clock regions and TDD)."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.words"]
to = ["u_fifo.dac_tdata"]
reason = "A FIFO word is read on clk_dac only once the synchronized write pointer has passed it, and is written again only once the synchronized read pointer has passed it (specification, Branch datapath and Crossings)."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dac_rst_n"]
to = ["u_dac_rst_core.stages", "u_dac_rst_dac.stages"]
reason = "The converter reset holds both FIFO sides. It is asserted asynchronously and released through a reset_sync in each domain (specification, Resets; interface note, Resets)."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_dac_rst_core.stages[1]"]
to = ["u_dac_rst_dac.stages"]
reason = "The write side's reset (the registered core reset and the synchronized converter reset) also holds the read side through its own reset_sync, so either reset clears both pointers (specification, Resets; Clock regions and TDD)."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops after the floorplan and are stitched after global placement, with scan_en on every SE pin. The RTL ties scan_out low until the chains exist (interface note, Block ports)."
