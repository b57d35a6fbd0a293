include = "signoff/lemhi_dpd.limits.toml"
design = "designs/lemhi_dpd.json"
related_clocks = [["clk_core", "clk_axi"]]

# The partition's views are those of the routed partition. CI's early run,
# which has only the placed one, points them at its views with -D.
[vars]
views = "build/branch/views"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# PORT BUDGETS
# The specification's budgets hold in shift mode too, and the scan ports
# get 400 ps each way of the tester's 10 ns. In shift mode every budget
# counts from the mean register clock.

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
lef = "$views/dpd_branch.lef"
gds = "build/branch/final.gds"
lib = { slow = "$views/dpd_branch_SS.lib", typical = "$views/dpd_branch_TT.lib", fast = "$views/dpd_branch_FF.lib" }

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the host port decodes byte addresses of 32-bit words and ignores bits 1:0 (interface note, Host registers)"

# CROSSINGS
# clk_axi and clk_core are related above, so the host handshake is timed and
# is no crossing.

[[crossing]]
scheme = "synchroniser"
from = ["u_observe.u_capture_ctrl.trigger_flag", "u_observe.u_capture_orx.done_flag"]
reason = "The capture trigger flag and done flag each toggle once per capture. A side changes its flag only after it has seen the other side's change, so every change is held until it has passed the sync_2ff (specification, Top units and Crossings)."

[[crossing]]
scheme = "qualified"
from = ["u_observe.u_capture_ctrl.cap_last_branch", "u_observe.u_capture_ctrl.held_delay"]
to = ["u_observe.u_capture_orx.orx_sel", "u_observe.u_capture_orx.delay_count", "u_observe.u_capture_orx.state"]
reason = "The held branch (cap_last_branch in the netlist) and held_delay change only in the cycle in which the trigger flag toggles, and the next trigger is refused until the done flag has come back. The clk_orx side loads them only when its synchronized trigger flag changes (specification, Top units and Crossings)."

[[crossing]]
scheme = "synchroniser"
from = ["u_branch*.status_underrun"]
reason = "Each branch's status_underrun is a clk_dac register that toggles once for each underrun, at most once a clk_dac cycle, so each level lasts longer than a clk_core period and the faster clk_core sees each one. Only the converter reset clears it, never the FIFO hold that an underrun causes (interface note, Transmit path timing; specification, Crossings)."

[[crossing]]
scheme = "synchroniser"
from = ["u_branch*.dac_tick_gray"]
to = ["g_lane*.u_ingress.g_dac_tick*.u_tick_sync.meta"]
reason = "Each branch's converter tick C leaves clk_dac registers in Gray code and changes once a clk_dac cycle, one bit at a time, within a 400 ps bound. The top only looks for the value standing still, so a sample caught between two values is harmless (specification, Branch datapath, Stopped converter clock; Crossings)."

[[crossing]]
scheme = "other"
from = ["u_regions.dac_idle_req_q"]
to = ["u_branch*.dac_idle_req"]
reason = "The idle request is a level from a register on the ungated clk_core, synchronized into clk_dac inside the partition, where the partition's own sign-off checks the synchronizer (specification, Clock regions and TDD)."

[[crossing]]
scheme = "other"
from = ["g_lane*.u_ingress.count_gray_q", "g_lane*.u_ingress.count_q[5]"]
to = ["u_branch*.fifo_count_gray"]
reason = "The sample count S leaves a register on the ungated clk_core in Gray code, within 200 ps of its 400 ps bound at the top, and is synchronized into clk_dac inside the partition, where the partition's own sign-off checks the synchronizer (specification, Branch datapath and Crossings). The Gray code's top bit equals the count's top bit, and the flat synthesis keeps one register for both, named count_q[5]."

[[crossing]]
scheme = "other"
from = ["g_lane*.u_ingress.bound_q"]
to = ["u_branch*.fifo_bound"]
reason = "The boundary B is held on the ungated clk_core. It changes one cycle before the idle request and otherwise only in cycles of the branch's FIFO hold, and the partition copies it only when its synchronized idle request changes or in its read side's reset. The partition's own sign-off checks that qualification (specification, Branch datapath and Crossings)."

[[crossing]]
scheme = "other"
from = ["g_lane*.u_ingress.fifo_hold_q"]
to = ["u_branch*.fifo_hold"]
reason = "The FIFO hold is a register on the ungated clk_core that resets a branch's read side asynchronously through that side's reset_sync, a reset crossing that the partition's own sign-off checks (specification, Branch datapath, FIFO hold; Resets)."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_axi_n", "rst_orx_n"]
to = ["u_rst_core.stages", "u_rst_axi.stages", "u_rst_axi_core.stages", "u_rst_axi_view.stages", "u_rst_orx.stages"]
reason = "Each reset port is asserted asynchronously and released through a reset_sync in every domain that it holds or that watches it: rst_core_n in clk_core and clk_orx, and in the AXI side's view of the core reset on clk_axi, rst_axi_n in clk_axi and in the register file's view on clk_core, and rst_orx_n in clk_orx (specification, Resets)."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_orx.stages[1]"]
to = ["u_rst_orx_view.stages"]
reason = "The capture control's view of the clk_orx side is released through its own reset_sync on clk_core two edges after the clk_orx side's synchronized reset, so the core never sends a trigger while that side is still in reset (specification, Resets; design review, DR-21)."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_dac0_n", "rst_dac1_n", "rst_dac2_n", "rst_dac3_n"]
to = ["u_branch*.dac_rst_n"]
reason = "Each converter reset goes straight to its partition, which releases it through a reset_sync in clk_core and two in clk_dac. The partition's own sign-off checks them (specification, Resets; interface note, Resets)."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the top's plain flops after the floorplan, and chains 8 to 10 are stitched after global placement with scan_en on every SE pin. The RTL ties scan_out[10:8] low until then (interface note, Block ports)."

# FAULTS
# The estimation pass's start for the sign of its lag. A lag of 0 or below
# hides the swap (the extra frames accumulate nothing), so only the bench's
# positive-lag pass catches it.
[[fault]]
patch = "tests/cases/estimator_lag_sign.patch"
fails = "bench:run/test=estimator"
