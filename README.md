# Lemhi-DPD

Lemhi-DPD is the crosstalk-aware transmit predistorter of one four-channel PA
module of a 64T64R massive-MIMO radio chip, built in ASAP7 at 1.125 GHz. Four
hardened branch partitions (`dpd_branch`, placed as `u_branch0` to
`u_branch3`) predistort one I/Q stream each with gains for the current, the
previous and one coupled neighbour sample. The top (`lemhi_dpd`) holds the
neighbour crossbar, the table store and loader, the actuator and observation
captures, the correlation estimator, the AXI4-Lite port and the TDD slot
controller that stops seven `clk_core` clock regions in uplink slots. The
block has 14 SRAMs and the clocks `clk_core`, `clk_axi`, `clk_dac0` to
`clk_dac3` and `clk_orx`.

![lemhi_dpd routed](doc/images/lemhi_dpd_final.png)

The routed top of run 017, its routing metals M2 to M7 drawn from the GDS by
`scripts/gds_png.py`: the four partitions along the south edge, the table
store upright at the west end, the capture and accumulator SRAMs along the
north edge and the top's logic in the band between them, under the power
straps.

**The design is not signed off.** The partition `dpd_branch` is signed off:
its whole signoff run gives SIGNOFF PASS in the release run of `make signoff`
(run 015, commit dad3f6f), as in runs 009 and 013. Run 015 built both levels
from a clean checkout to GDS, but its threshold stage left 135 nets of the
top unrouted, which signoff's parasitics, routing and LVS checks caught. Run
017 took run 015's routed top through the mended threshold stage of commit
4601afe. Its whole signoff run in both modes gives SIGNOFF OPEN: 26 checks
pass, DRC, LVS, routing, equivalence, gatesim, mutants, macros and slack
(setup +20.0 ps at SS, hold +3.1 ps at FF) among them, and two stand open.
Clock slew misses at 12 register pins (69.5 ps against 60 ps at TT). The
static IR drop misses on signoff's own model of a hardened partition, which
feeds a partition's whole current in at its centre; that row starts with
'tool:', and the project's spread analysis stands in (see below). Of the
project's own checks, flat timing now meets in every mode and corner, while
the top's clock insertion (flops up to 467 ps against 350 ps), its clock
skew (90 ps against 80 ps) and its utilization (36%) miss. The RTL is frozen
at commit 5ec912e, with one change since (DR-21), which runs 015 and 017
carry.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| routed partition, setup at SS and hold at FF (extracted) | 0 ps | setup +4.4 ps, hold +7.1 ps | 015, dad3f6f |
| whole signoff of the partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks, record passes (also in runs 009 and 013) | 015, dad3f6f |
| routed top, setup at SS and hold at FF (extracted) | 0 ps | setup +20.0 ps, hold +3.1 ps, both modes (before the ECO: -1.1 ps, -20.3 ps) | 017 (run 015's routed top), 4601afe |
| routed top and its whole signoff run | SIGNOFF PASS | SIGNOFF OPEN, recording run: 26 checks pass, clock slew (12 pins at 69.5 ps against 60 ps at TT) and ir (signoff's partition model, a 'tool:' row) open; run 015 itself failed on 135 nets that its threshold stage left unrouted | 017, 4601afe |
| `make signoff` from a clean checkout | every step passes | 8 steps pass, 6 fail: the top's signoff run, flat timing and clock plan (the unrouted nets), power ratio, utilization, IR split; the top's signoff run was stopped before its DRC ended | 015, dad3f6f |
| partition `clk_core` pins at the top, spread | 150 ps, within 10 ps | 249.1 to 255.3 ps at SS (6.3 ps apart), 152.0 to 161.4 ps at FF (9.4 ps apart) | `make clock-plan` on run 017, 4601afe |
| top `clk_core` flops | 280 to 350 ps | 377.3 to 467.4 ps at SS (missed: the trunk to the far partition takes 170 ps after its gate, run 014) | `make clock-plan` on run 017, 4601afe |
| partition `clk_core` tree from its pin, skew | 150 to 210 ps, 60 ps | 162.2 to 183.6 ps, 21.5 ps (SS, in the top) | `make clock-plan` on run 017, 4601afe |
| `clk_core` skew within the top, across the hierarchy | 80 ps, 100 ps | 90.1 ps (missed; 81.7 ps at FF), 60.9 ps (SS) | `make clock-plan` on run 017, 4601afe |
| `clk_dac` insertion from the pin, skew | at most 350 ps, 80 ps | 165.8 ps, 5.9 ps (SS) | `make clock-plan` on run 017, 4601afe |
| `clk_axi` flops against their `clk_core` partners | within 80 ps | 22.8 ps at SS, 17.8 ps at FF over 384 register pairs | `make clock-plan` on run 017, 4601afe |
| converter underruns on the workload | 0 | 0 | 017, 4601afe |
| dropped samples on the workload | 0 | 0 | 017, 4601afe |
| estimator cycles per sample | at most 9 | 9.000 | 017, 4601afe |
| TDD strobe to first stopped or restored edge, every region | at most 4 cycles, equal | 3 cycles in all seven regions, stops and restores, with and without pending work | `make latency` in run 017, 4601afe |
| crossbar latency, all twelve pairs | at most 4 cycles, equal | 2 from the ingress register (3 from the port) for every pair | `make latency` in run 017, 4601afe |
| idle ratio per region on the workload | reported | branches 0.254 each, estimator 0.186, capture 0.186, loader 0.185 (`doc/clock_plan.rst`) | `make clock-plan` on run 017, 4601afe |
| partition cells | about 26,000 | 64,600 routed (57,362 at synthesis) at `TABLE_DEPTH` 16 (missed) | 015, dad3f6f |
| top cells | about 17,000 | 39,750 routed, with 428 partition input buffers (29,361 at synthesis; missed) | 017, 4601afe |
| partition utilization | 58% | 64.3% routed | `make utilization` on run 017, 4601afe |
| top utilization | 52% | 36.5% routed (missed) | `make utilization` on run 017, 4601afe |
| outline | about 2:1 | 430.7 x 204.9 um (2.10:1), partitions 81.2 x 150.4 um | 002, c98dc8e |
| SLVT share of cells | at most 28% | partition 5.9% (3,785 of 64,600), top 3.5% (1,410 of 39,750), both routed | `make slvt-share` on run 017, 4601afe |
| uplink power over full load | at most 15% | 2.3% (3.48 of 153.44 mW at TT; estimate: both levels routed, propagated clocks, typical-only SRAM views) | `make power-ratio` on run 017, 4601afe |
| static IR drop, partition share | 1% | VDD 0.348%, VSS 0.258% | 015 through `make ir-split-spread`, dad3f6f |
| static IR drop, top share | 2% | spread analysis VDD 1.68%, VSS 1.64%, and with the partition's share VDD 2.02% and VSS 1.90% against 3%; signoff's ir check, which feeds each partition's current in at its centre, reads VDD 2.94% and VSS 2.64% (open, a 'tool:' row) | `make ir-top-spread` on run 017, 4601afe |
| flat timing across the hierarchy | 0 ps in every mode and corner | setup +12.3 ps at SS (func), hold +3.1 ps at FF, the closest; every mode and corner meets | `make flat-timing` on run 017, 4601afe |
| control outputs unknown after reset (Icarus, four-state) | 0 | 0 of 8,800 samples | `make four-state` in run 017, 4601afe |
| scan shift through every chain | all pass | chains 0 to 10 pass on the final netlists of both levels (3,725 and 45 flops in each partition's chains) | `make scan-shift` on run 017, 4601afe |
| RTL coverage, lines and branches | 90% at both levels | 98.4% of lines, 98.1% of branches (top); partition passes signoff's coverage | 017, 4601afe |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (the four survivors are those of run 003) | 017, 4601afe |

Open items with their figures are listed in `signoff/pending`; the runs that
decided something are recorded in `runs/`, and `runs/signoff.csv` holds the
figures of the last recorded signoff run.

## RTL freeze

The RTL was frozen at commit 5ec912e. An RTL change after the freeze needs
a reason from a report, a review finding or a failing test, and the run
record names it. The one change since is the fix of review finding DR-21
(the capture control's view of the observation reset), made with a bench
sweep that failed before it. Runs 006 to 013 were laid out from the frozen
RTL, runs 015 and 017 with the fix. The open findings DR-16 and DR-22 remain
reasons for further changes.

## Closed and open

Closed: the specification, interface note and review table; the RTL of both
levels at full size; the reference model and a ten-run testbench; constraints
for both modes at both levels; the partition routed to GDS and signed off;
the top's clock trunk, routing and GDS with setup, hold, clock port skew,
routing, LVS, DRC and the partition LEF met at signoff; flat timing across
the hierarchy; `make signoff` from a clean checkout (runs 013 and 015) and
the hand-off set; the project's own checks (scan shift, four-state reset,
strobe and crossbar latency, flat timing, clock plan, power ratio, SLVT
share, utilization, IR spread and IR split), each with a fault case; the
clock plan document.

Open:
- at the top, clock slew at 12 register pins of one estimator leaf (69.5 ps
  against 60 ps at TT), which the ECO's clock round split and the repair
  round's reroute left slow;
- the top's static IR drop as signoff reads it (VDD 2.94% against 2%).
  Signoff's ir check feeds each partition's whole current into the partition's
  straps at one height, its centre, so 97% of it crosses to the top through
  two straps (run 016). The pending row starts with 'tool:'. In its place the
  project's spread analysis (`make ir-top-spread`) hands each strap piece the
  current of the partition cells beside it, after its centre model has
  reproduced signoff's figures; it judges the top's share and the IR split;
- the clock budget at the top: the partition pins arrive about 100 ps later
  than planned, so every top flop lands over the 350 ps limit, and the top's
  flops spread 90 ps against 80 ps (run 014 traces where the time goes);
- the planned sizes (the partition is about 2.4 times the plan at the smallest
  accepted table depth) and the top utilization (36% against 52%);
- the relative latency between branches across downlink runs (DR-16) and the
  merged table index registers (DR-22);
- `make signoff` from a clean checkout has not yet run with the mended
  threshold stage: run 017 is the threshold and final stages of commit
  4601afe on run 015's build.

## Using the repository

The test command is

    make ci

which CI runs from `.ci/run`. It needs the tools of the chip machine image:
`signoff`, the project's sign-off command, which judges every check; Yosys with
read_slang; OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform; Verilator; Icarus Verilog; KLayout. Only `SIGNOFF PASS` from
`signoff` counts as signed off.

| target | what it does |
|---|---|
| `make ci` | sign-off of the sources (lock, design, bench and coverage of both levels, mutants), the four-state reset check, the strobe and crossbar latency check, the partition through global placement with the flow gate and the floorplan and scan check (each with its fault case), the views of the placed partition, the top's synthesis and early sign-off of both levels |
| `make branch-place`, `make top-place` | one level from synthesis to detailed placement in `build/branch` or `build/top` |
| `make branch-final` | the partition's clock trees, routing, ECO, fill, GDS and timing at SS and FF after extraction |
| `make branch-place-views`, `make branch-views` | the partition's LEF and one Liberty view per corner, each corner in a session of its own, of the placed partition (for the top's placement) and of the routed one (for the rest) |
| `make top-cts`, `make top-groute`, `make top-final` | the top's clock trunk and trees, global route, detailed route, ECO, fill, GDS and timing at SS and FF after extraction |
| `make handoff` | the hand-off set in `build/handoff`, listed below |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, every own check and the hand-off set, ending with a count (hours; not in CI) |
| `make scan-shift`, `make flat-timing`, `make clock-plan`, `make power-ratio`, `make slvt-share`, `make utilization`, `make ir-top-spread`, `make ir-split-spread` | the own checks on the routed databases, each failing on a missing file; `make ir-split` splits signoff's own IR figures |
| `make four-state`, `make latency` | the four-state reset simulation and the latency check alone |

Each project check has a `-fault` twin that feeds it a broken input from
`tests/cases/` and fails unless the check fails.

`build/` is a local folder (a link to a cache folder on the development
machines) and is never committed. A stage is built again when a committed
source changes its content, not its date: make keeps a checksum of each
source under `build/stamps` and rewrites it only when the checksum changes,
so a fresh checkout over a kept build folder rebuilds only what changed.
`make signoff` runs its independent steps side by side at `NUM_CORES` (8)
threads a layout stage and four jobs a signoff run.

## Hand-off

`make handoff` collects what chip integration takes from the routed block:

| file | contents |
|---|---|
| `lemhi_dpd.gds`, `dpd_branch.gds` | the block's layout with the partitions merged in, and the partition's own |
| `lemhi_dpd.lef`, `dpd_branch.lef` | abstracts, with every routing layer that a level uses blocked over its area |
| `lemhi_dpd_SS.lib`, `_TT.lib`, `_FF.lib` and the same for `dpd_branch` | timing models, one corner a session, from the functional constraints without port drivers |
| `lemhi_dpd.v`, `dpd_branch.v` | the routed netlists; the top instantiates `dpd_branch` four times |
| `lemhi_dpd.spef`, `dpd_branch.spef` | extracted parasitics of each level |
| `lemhi_dpd_func.sdc`, `lemhi_dpd_shift.sdc` | each mode's constraints as the routed top reads them, budgets resolved |

The SRAM views are typical only, so every figure through an SRAM is an
estimate with 10% of derate.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review table
- `doc/clock_plan.rst`: each regional gate's place and the measured
  insertion, skew and idle ratio per region (written by `make clock-plan-doc`)
- `runs/`: the run table and the records of runs that decided something
- `signoff/pending`: every open sign-off item with its figure
