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

**Both levels of the current RTL are signed off (run 036).** `make signoff`
in a clean clone of f4c30a5, moved to 9a03f94 (the record and pending rows
only) before the top's signoff run, gave **SIGNOFF PASS** at both levels
(`dpd_branch`: 27 checks, `lemhi_dpd`: 29 checks, the record judged at
both), with setup +20.8 ps at SS and hold +3.6 ps at the top on signoff's
extraction. It was not an empty-build run. The build folder held the
partition of run 035, which run 036 rebuilt from its ECO with the same final
netlist as release 1.0. The clone had no locked folder beside it, so both
runs marked lock not applicable, and `signoff run --only lock` on each level
of the same clone, with the folder in place, passed. `make signoff` ended
with 14 of 16 steps passed, and the two misses are listed below. `signoff
run --release` has not been run on this build, so it is not a release.

**Release 1.0 is the build of commit 3b25d52 in run 033.** Its RTL differs
from the current one in `clock_regions`, `axi_lite_slave` and the top's
reset synchronizers (specification, section RTL freeze). `make signoff` from
a clean clone of that commit, on a new machine with an empty build folder,
gave SIGNOFF PASS at both levels, and `signoff run --release` on each level
of the same build gave SIGNOFF PASS as well. Runs 033 and 036 used
`signoff` 1.6d, OpenROAD 26Q2 and Yosys 0.69 with the asap7 platform of
OpenROAD-flow-scripts, and their records are in `runs/`. The integration
notes' generated tables and the clock plan document describe run 036's
hand-off set (`make handoff` collects the set of whatever build is at hand,
see Hand-off below). The figures in the table below are run 036's unless
the row names another run. No ECO script or patch was applied to a released
database: run 036's top was laid out from its floorplan by the committed
flow.

Open, each listed in `signoff/pending` with its figure, cause and the
attempts behind it:
- the clock plan's partition pin spread (`clock-budget-top`): 14.3 ps at
  SS and 18.2 ps at FF against 10 ps (run 036), the far partition's trunk
  late from the tree stage; `make clock-plan` fails on it;
- the top's utilization (`utilization-top`): 35.5% against 52% (run 036),
  set by the outline's two floors; `make utilization` fails on it.

The bench also leaves mutants alive, within signoff's bars (listed under
Known weaknesses below).

![lemhi_dpd floorplan](doc/images/lemhi_dpd_map.png)

The block as routed in run 036 (9a03f94), drawn from its final DEF by
`make layout-map` (`scripts/layout_map.py`): the four partitions along the
south edge, the table store upright at the west end, the actuator capture,
accumulator and observation capture SRAMs along the north edge, and the
`clk_core` gate cluster under the clock root in the band between them.
The channels between the partitions carry soft placement blockages, so
the band's logic stays above the partition row.

![lemhi_dpd layout](doc/images/lemhi_dpd_final.png)

The same block's hand-off GDS (run 036), every layer at once, drawn by
`scripts/gds_png.py` (`klayout -zz -r scripts/gds_png.py -rd
gds=build/handoff/lemhi_dpd.gds -rd png=doc/images/lemhi_dpd_final.png -rd
width=1600`); at this scale the rows of cells and fill show as one colour,
with the SRAMs' pins and the routing between them in the north band.

Each branch's converter FIFO is indexed by time (review finding DR-16), so
the branch's latency from the transmit port to the converter is the same in
every downlink run until a realignment. The testbench's spread between
downlink runs is 0.00 converter cycles in all twelve runs. A realignment
flag, a read offset and a neighbour lag-search pass restore the alignment
after a reset.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| routed partition, setup at SS and hold at FF (extracted) | 0 ps | setup +3.3 ps (func) and hold +7.6 ps on signoff's extraction, with release 1.0's final netlist | 036, 9a03f94 |
| whole signoff of the partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (DRC, LVS, slack, crossings, equivalence, IR, gate simulation, mutants and the record among them), within `make signoff`; lock not applicable there (no locked folder beside the clone) and passed in `signoff run --only lock` | 036, 9a03f94 |
| routed top, setup at SS and hold at FF (extracted) | 0 ps (20 ps setup margin after the threshold stage) | setup +20.8 ps on signoff's extraction (+22.8 ps on clk_core in the flow's final report, the estimator multiplier's `re_im_low[16]`), hold +3.6 ps at SS and +4.3 ps at FF; the threshold stage ended at +20.78 ps | 036, 9a03f94 |
| routed top and its whole signoff run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC, LVS, slack, electrical, crossings, equivalence, rtl, IR, gate simulation, mutants and the record among them), within `make signoff`, the record judged; lock not applicable there and passed in `signoff run --only lock` | 036, 9a03f94 |
| `make signoff` | every step passes | 14 of 16 steps pass (both layouts, both signoff runs, scan shift, flat timing, power ratio, SLVT share, four-state, latency, hand-off, hand-off comparison, IR spread, IR split); the clock plan (`clock-budget-top`) and utilization (`utilization-top`) fail as listed; 6,130 s at eight threads over the levels built before it | 036, 9a03f94 |
| latency between branches across downlink runs | constant (DR-16) | spread 0.00 converter cycles in every bench run | signoff's bench in run 036, 9a03f94 |
| FIFO word timing | read at least 3 converter cycles after its write and before its rewrite (the monitor's bound; the specification derives 2.4 and 3.6) | least 4.06 after a write and 5.14 before the next (fifo run), 6.09 and 7.71 (workload) | `make fifo-timing`, ca3dbe2 |
| `clk_dac` idle gate of each FIFO | closes once the FIFO has drained (within 32 converter cycles of known idle) and stays closed through the idle | closed 24 times in each of the four FIFOs in the fifo run and 2 times on the workload, never late (the 32-cycle bound is the monitor's, twice the FIFO's depth); `make fifo-gate-fault` (the read side leaving its closed state while idle) fails it | `make fifo-timing`, run 034 |
| partition `clk_core` pins at the top, spread | 180 to 190 ps, within 10 ps | 183.8 to 198.1 ps at SS (14.3 ps apart), 18.2 ps apart at FF (missed, `clock-budget-top`); the partition flops at 340.6 to 388.0 ps lie past their 375 ps budget (limit 595 ps) | `make clock-plan` in run 036, 9a03f94 |
| top `clk_core` flops | 285 to 350 ps (limit 350) | 302.9 to 344.6 ps at SS on the final extraction (177.5 to 230.3 ps at FF) | `make clock-plan` in run 036, 9a03f94 |
| `clk_core` skew within the top, across the hierarchy | 80 ps, 100 ps | 41.7 ps, 85.1 ps at SS; 52.8 ps, 73.3 ps at FF | `make clock-plan` in run 036, 9a03f94 |
| `clk_dac` insertion from the pin, skew | at most 350 ps, 80 ps | 154.1 ps, 17.8 ps (SS) | `make clock-plan` in run 036, 9a03f94 |
| `clk_axi` flops against their `clk_core` partners | within 80 ps | 22.3 ps at SS, 30.6 ps at FF | `make clock-plan` in run 036, 9a03f94 |
| converter underruns on the workload | 0 | 0 | signoff's bench in run 036, 9a03f94 |
| dropped samples on the workload | 0 | 0 | signoff's bench in run 036, 9a03f94 |
| estimator cycles per sample | at most 9 | 9.000 | signoff's bench in run 036, 9a03f94 |
| TDD strobe to first stopped or restored edge, every region | at most 4 cycles, equal | 3 cycles in all seven regions, stops and restores, with and without pending work | `make latency` in run 036, 9a03f94 |
| crossbar latency, all twelve pairs | at most 4 cycles, equal | 2 from the ingress register (3 from the port) for every pair | `make latency` in run 036, 9a03f94 |
| a branch that stops alone, the crossbar and the actuator capture | each output paired with its own port cycle's samples, stored once | no error in `xbar_stop` and `capture_stop` | signoff's bench in run 036, 9a03f94 |
| host enable and TDD enable against strobes | a branch's transmit changes at least 31 cycles apart, no sample taken and not sent | no error in `enable_strobe` | signoff's bench in run 036, 9a03f94 |
| AXI port at a core reset | no transfer taken in the reset, every transfer answered once, responses kept | no error in `axi_core_reset` | signoff's bench in run 036, 9a03f94 |
| idle ratio per region on the workload | reported | branches 0.327 each, estimator 0.061, capture 0.064, loader 0.259 (`doc/clock_plan.rst`) | `make clock-plan` in run 036, 9a03f94 |
| partition cells | planned 57,000 synthesized, 65,000 placed (the requirements' estimate was 26,000) | 56,630 synthesized, 62,083 routed at `TABLE_DEPTH` 16 | 036, 9a03f94 |
| top cells | planned 29,000 synthesized, 40,000 placed (the requirements' estimate was 17,000) | 27,026 synthesized (flat), 35,469 routed | 036, 9a03f94 |
| partition utilization | 58% | 63.0% routed | signoff in run 036, 9a03f94 |
| top utilization | 52% | 35.5% routed (missed, `utilization-top`) | `make utilization` in run 036, 9a03f94 |
| outline, die-area goals | about 2:1; die at most 89,150 um2 (top) and 12,340 um2 (partition) | 430.7 x 205.5 um (88,497 um2, 2.10:1), partitions 81.2 x 150.9 um (12,258 um2); both goals pass in signoff | 036, 9a03f94 |
| SLVT share of cells | at most 28% | partition 4.5% (2,802 of 62,083), top 0.5% (162 of 35,469), both routed | `make slvt-share` in run 036, 9a03f94 |
| uplink power over full load | at most 15% | 10.2% (14.64 of 144.18 mW at TT) on the TDD workload whose uplink slot carries a table load, an estimation pass and host accesses; estimate: both levels routed, propagated clocks, typical-only SRAM views | `make power-ratio` in run 036, 9a03f94 |
| static IR drop, partition share | 1% | VDD 0.294%, VSS 0.296% (signoff) | 036, 9a03f94 |
| static IR drop, top share | 2% | signoff's ir check VDD 1.066%, VSS 0.963%; the spread analysis 1.039% and 0.783%; with the partition's, 1.333% and 1.079% in all against 3% | 036, 9a03f94 |
| flat timing across the hierarchy | 0 ps in every mode and corner | func SS setup +14.8 ps, hold +3.6 ps at SS, +4.3 ps at FF and +6.7 ps at TT; shift mode setup +96.5 ps at SS, hold as in func | `make flat-timing` in run 036, 9a03f94 |
| control outputs unknown after reset (Icarus, four-state) | 0 | 0 of 8,800 samples | `make four-state` in run 036, 9a03f94 |
| scan shift through every chain | all pass | 11 chains, 4,036 shifts at 100 MHz on the final netlists of both levels | `make scan-shift` in run 036, 9a03f94 |
| RTL coverage, lines and branches | 90% at both levels | top 98.3% of lines, 98.1% of branches; partition 100% and 98.9% | signoff in run 036, 9a03f94 |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 of 30, 19 of 20; partition 29 of 30, 19 of 20 (survivors under Known weaknesses) | signoff in run 036, 9a03f94 |

Open items with their figures are listed in `signoff/pending`; the runs that
decided something are recorded in `runs/`, and `runs/signoff.csv` holds the
figures of the last recorded signoff run.

## RTL freeze

The RTL was frozen at commit 5ec912e. An RTL change after the freeze needs
a reason from a report, a review finding or a failing test, and the run
record names it. The specification's section RTL freeze lists the three
changes made since.

## Closed and open

Closed:
- the specification, interface note and review table (DR-1 to DR-39), with
  the planned sizes corrected to the synthesized and placed counts and the
  two floors that set the top's outline derived;
- the RTL of both levels at full size, with the time-indexed FIFO, the
  reference model and a testbench of sixteen tests in twelve runs
  (`xbar_stop`, `capture_stop`, `enable_strobe` and `axi_core_reset` among
  them), with a latency spread between downlink runs of 0.00 in every run;
  CI (lock, design, bench, coverage, mutants, the planted faults, the flow
  through global placement and the early checks) passes in a clean clone,
  13 steps in 983 s at 0ce9c87, with the top's mutants at 26 of 30 and
  19 of 20 in control as in run 036;
- both levels of the current RTL signed off within `make signoff` (run 036):
  partition SIGNOFF PASS, 27 checks, setup +3.3 ps at SS, hold +7.6 ps at
  FF, with release 1.0's final netlist; top SIGNOFF PASS, 29 checks, setup
  +20.8 ps, hold +3.6 ps, the record judged at both levels; lock passed in
  its own run on each level;
- release 1.0: both levels signed off within `make signoff` from a clean
  clone of 3b25d52 and with `signoff run --release` on each (run 033);
- the top's placement kept out of the channels between the partitions by
  soft blockages, with every top `clk_core` register at 302.9 to 344.6 ps
  (run 036);
- the threshold stage's setup margin at the top: +20.78 ps against its
  20 ps (run 036);
- the clock slew repair at both levels and the final stage's TT slew gate;
  the tree stage's repair leaves clock cells as they are;
- signoff's ir check at the top, with the grid reinforced over the
  partitions' middles (run 036: 1.066% against 2%);
- the uplink power on the TDD workload whose uplink slot carries a table
  load, an estimation pass and host accesses: 10.2% on the routed netlists
  of both levels (run 036, an estimate);
- the hand-off set and the integration notes, with the views compared with
  the routed database at each corner (`make handoff-compare`, run 036: 234
  arcs within 1 ps, `clk_core` insertion included);
- flat timing of both levels in every mode and corner (run 036);
- the project's own checks, each with a fault case.

Open (each in `signoff/pending`, with its figure, cause and attempts):
- the partition pins' spread at the top (`clock-budget-top`): 14.3 ps at SS
  and 18.2 ps at FF against 10 ps (run 036; 14.5 and 17.7 ps in release
  1.0), the far partition's trunk late from the tree stage;
- the top's utilization (`utilization-top`): 35.5% against 52%, set by the
  outline's two floors;
- release 1.1 has not been started, and `signoff run --release` has not
  been run on run 036's build;
- the bench's estimation pass at a positive lag came after run 036, so it
  has run on the RTL (CI) and in the planted fault, but not yet in gate
  simulation, which run 036 did with the bench before it.

Known weaknesses (not failing any check):
- mutants that the bench lets through (run 036, the same as run 035): at the top,
  `axi_lite_slave.sv:165` (the write data register loads in every state
  but ACCEPT_WRITE), which shows at no port, since the register file takes
  the data half a clk_axi period after the request rises, before the
  mutated register changes, and a bench whose AXI master drives new
  address, data and strobes whenever VALID is low does not catch it;
  `estimator.sv:101` (`clear_addr[1]` inverted: the clear pass writes the
  same words in another order), `xbar_select.sv:15` (bit 7 of the select's
  shift amount, which the index's width drops) and `lemhi_observe.sv:228`
  (an extra SRAM read that no reader takes), as answered in run 003's
  record; in control, `dac_fifo.sv:150` (`idle_known` inverted in the
  closed state's next-state term of `u_branch1`'s FIFO): it only keeps
  that branch's `clk_dac` idle gate open through each idle, which no port
  shows, so signoff's bench cannot catch it; the RTL-only FIFO monitor now
  checks the gate and fails on that change (`make fifo-gate-fault`, run
  034). In the partition,
  `gain_tables.sv:29` and `dpd_branch.sv:193` (table-kind writes that a
  load's order hides);
- signoff's rtl check rests on random cycles for 141 of the top's 9,621
  compare points (run 036) and 482 of the partition's 11,667 (the
  multipliers' high product bits), not on a full proof;
- the RTL-only FIFO monitor asserts a read at least 3 converter cycles
  after its write, while the specification's Read timing derives 2.43 at a
  run's end at offset 6, so the monitor can fail on a legal valid cadence;
- the testbench fails a realignment that moves a branch by more than one
  sample, while the specification allows two;
- the AXI readies fall at a reset's assertion through a synchronizer's
  clear and one gate, which static timing does not time, and a reset
  asserted within the setup window of an edge at which a ready is high can
  leave the host and the block disagreeing on whether that transfer was
  taken;
- `xbar_stop` at `TABLE_DEPTH` 32 ran only in a scratch copy (the bench
  cannot override the parameter); `enable_strobe` sees a sample taken and
  never sent only through the previous-sample term of the next run's first
  output; in `axi_core_reset` a response that arrives before the reset is
  only noted;
- every figure through an SRAM uses typical-only views with 10% of derate.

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
| `make ci` | sign-off of the sources (lock, design, bench and coverage of both levels, mutants, the top's planted faults), the four-state reset check, the strobe and crossbar latency check, the partition through global placement with the flow gate and the floorplan and scan check (each with its fault case), the views of the placed partition, the top's synthesis and early sign-off of both levels |
| `make branch-place`, `make top-place` | one level from synthesis to detailed placement in `build/branch` or `build/top` |
| `make branch-final` | the partition's clock trees, routing, ECO, fill, GDS and timing at SS and FF after extraction |
| `make branch-place-views`, `make branch-views` | the partition's LEF and one Liberty view per corner, each corner in a session of its own, of the placed partition (for the top's placement) and of the routed one (for the rest) |
| `make top-cts`, `make top-groute`, `make top-final` | the top's clock trunk and trees, global route, detailed route, ECO, fill, GDS and timing at SS and FF after extraction |
| `make handoff` | the hand-off set in `build/handoff`, listed below |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, every own check and the hand-off set, ending with a count (hours, not in CI) |
| `make scan-shift`, `make flat-timing`, `make clock-plan`, `make power-ratio`, `make slvt-share`, `make utilization`, `make ir-top-spread`, `make ir-split-spread` | the own checks on the routed databases, each failing on a missing file; `make ir-split` splits signoff's own IR figures |
| `make four-state`, `make latency`, `make fifo-timing` | the four-state reset simulation, the latency check and the RTL-only FIFO monitor (word timing and the `clk_dac` idle gate) alone; `make fifo-timing-fault` and `make fifo-gate-fault` are its fault cases |
| `make handoff-compare`, `make handoff-doc`, `make layout-map` | the block's views against the routed database per corner, the integration notes' generated tables, the labelled floorplan picture |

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
| `dpd_branch_func.sdc`, `dpd_branch_shift.sdc` | the partition's constraints in each mode, for flat timing of both levels |

The SRAM views are typical only, so every figure through an SRAM is an
estimate with 10% of derate.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: integration notes for the chip team
- `doc/design_review.rst`: the review table
- `doc/clock_plan.rst`: each regional gate's place and the measured
  insertion, skew and idle ratio per region (written by `make clock-plan-doc`)
- `runs/`: the run table and the records of runs that decided something
- `signoff/pending`: every open sign-off item with its figure
