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

![lemhi_dpd floorplan](doc/images/lemhi_dpd_map.png)

The block as placed in run 017, drawn from its DEF by `make layout-map`
(`scripts/layout_map.py`): the four partitions along the south edge, the
table store upright at the west end, the actuator capture, accumulator and
observation capture SRAMs along the north edge, and the `clk_core` gate
cluster under the clock root in the band between them.

**The design is not signed off, and release 1.0 is not yet named.** The
RTL changed after the freeze for review finding DR-16: each branch's
converter FIFO is now indexed by time, so its latency from the transmit port
to the converter is the same in every downlink run until a realignment
(the testbench's spread between downlink runs is 0.00 converter cycles in
all twelve runs, against 0.98 and 1.97 before), with a realignment flag, a
read offset and a neighbour lag-search pass to restore the alignment after a
reset.

The latest whole run is run 024, `make signoff` from a clean clone of
bbc2265, whose top was restarted at its clock-tree stage on 3dc6a20 (the
commits between change only that stage). Its partition is signed off within
the run: SIGNOFF PASS with 27 checks (setup +3.3 ps at SS, hold +7.6 ps at
FF on the final stage's extraction). Its top routed with no global-route
overflow but missed setup by 57.3 ps at global route inside the estimator:
the tree stage now balances each region's taps to the latest of them, and
had the estimator's taps within 30 ps, but at global route a launching
register on one tap came 66.5 ps after a capturing one on another. The far
partition pin came to 174.8 ps on a wider launch (214.4 ps in run 023). On
the routed top's first extraction setup was -96.8 ps, with the estimator's
taps 326.6 to 424.0 ps; the ECO's repair round brought it to -38.2 ps on
its own estimate, and the stage then stopped on overlapping clock buffers
(mended in fbd3dcf). A region-tap step for the ECO's clock round (c3bd9d7)
took the first extraction from -96.8 to -57.0 ps in a trial; its ECO run on
run 024's routed top (run 025) found every cell changed and spent its time
routing all nets again, and was stopped; the step now runs only when
ECO_REGION_TAPS is set, which the flow does not do. So no top of the current RTL has
a whole signoff run yet. The last whole top
signoff run is run 017 (SIGNOFF OPEN, commit 4601afe, before the FIFO
change).
The clock slew step, the IR grid and the hand-off comparison have been tried
on run 017's databases (runs 019 and 021).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| routed partition, setup at SS and hold at FF (extracted) | 0 ps | setup +3.3 ps (func), hold +7.6 ps, the same as run 023; run 020: +5.7 ps, +38.0 ps in shift, hold +7.7 ps | 024, bbc2265; 023; 020 |
| whole signoff of the partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks (DRC, LVS, slack, crossings, equivalence, IR, gate simulation, mutants and the record among them), within `make signoff` from a clean clone | 024, bbc2265 |
| routed top, setup at SS and hold at FF (extracted) | 0 ps | setup +20.0 ps, hold +3.1 ps, both modes, before the FIFO change; run 020's top: -135.1 ps and -15.0 ps on its first extraction (estimator clock spread), stopped | 017, 4601afe; 020 |
| routed top and its whole signoff run | SIGNOFF PASS | SIGNOFF OPEN on run 017 (before the FIFO change): 26 checks pass, clock slew and ir open; both mended since on run 017's databases (runs 019 and 021) | 017, 4601afe |
| `make signoff` from a clean checkout | every step passes | run 024 (bbc2265, top from 3dc6a20): partition SIGNOFF PASS with 27 checks; top routed with no overflow, setup -57.3 ps at global route and -96.8 ps on the routed top's first extraction (the estimator's taps 326.6 to 424.0 ps), -38.2 ps after the ECO's repair on its own estimate, then the ECO stopped on DPL-0033 (mended in fbd3dcf); top SIGNOFF FAIL for want of a final top | 024; 023, 67a9a3b |
| latency between branches across downlink runs | constant (DR-16) | spread 0.00 converter cycles in every bench run (0.98 on the workload and 1.97 in the fifo run before) | bench on RTL, ca3dbe2 |
| FIFO word timing | read at least 3 converter cycles after its write and before its rewrite | least 4.06 after a write and 5.14 before the next (fifo run), 6.09 and 7.71 (workload) | `make fifo-timing`, ca3dbe2 |
| partition `clk_core` pins at the top, spread | 180 to 190 ps, within 10 ps | 174.8 to 195.2 ps at SS (20.4 ps apart), clock-tree stage on global route (run 023: 184.8 to 214.4 ps); routed run 017: 249.1 to 255.3 ps | 024, 3dc6a20; 023; 017, 4601afe |
| top `clk_core` flops | 285 to 350 ps (limit 350) | 289.8 to 364.9 ps at SS (75.1 ps apart) at global route (run 023: 290.3 to 355.6 ps), the estimator's taps apart; routed run 017: 377.3 to 467.4 ps | 024, 3dc6a20; 023; 017, 4601afe |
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
| partition cells | planned 57,000 synthesized, 65,000 placed (the requirements' estimate was 26,000) | 56,800 synthesized, 62,990 routed at `TABLE_DEPTH` 16 | 020, ce6b2ca |
| top cells | planned 29,000 synthesized, 40,000 placed (the requirements' estimate was 17,000) | 39,750 routed, with 428 partition input buffers (29,379 at synthesis), before the FIFO change | 017, 4601afe |
| partition utilization | 58% | 63.5% routed | signoff on run 020, ce6b2ca |
| top utilization | 52% | 36.5% routed (missed) | `make utilization` on run 017, 4601afe |
| outline, die-area goals | about 2:1; die at most 89,150 um2 (top) and 12,340 um2 (partition) | 431.6 x 205.2 um (88,558 um2, 2.10:1), partitions 81.4 x 150.7 um (12,269 um2) | 020, ce6b2ca |
| SLVT share of cells | at most 28% | partition 5.9% (3,785 of 64,600), top 3.5% (1,410 of 39,750), both routed | `make slvt-share` on run 017, 4601afe |
| uplink power over full load | at most 15% | 2.3% (3.48 of 153.44 mW at TT; estimate: both levels routed, propagated clocks, typical-only SRAM views) | `make power-ratio` on run 017, 4601afe |
| static IR drop, partition share | 1% | 0.291% (signoff) | 020, ce6b2ca |
| static IR drop, top share | 2% | signoff's ir check VDD 1.186%, VSS 1.252% with the reinforced grid on run 017's routing (2.94% and 2.64% before); spread analysis 0.852% and 0.940%, split with the partition 1.200% and 1.198% against 3% (not yet on a routed database of the new grid) | 019 on run 017's routing, 98242e8 |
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
record names it. Two changes have been made since: the fix of DR-21 (the
capture control's view of the observation reset, runs 015 and 017), and the
time-indexed converter FIFO for DR-16, with the table index registers kept
as three copies for DR-22 (run 020). The specification's section RTL freeze
lists both.

## Closed and open

Closed:
- the specification, interface note and review table (DR-1 to DR-39), with
  the planned sizes corrected to the synthesized and placed counts and the
  two floors that set the top's outline derived;
- the RTL of both levels at full size, with the time-indexed FIFO; the
  reference model and a twelve-run testbench, whose latency spread between
  downlink runs is 0.00 in every run; CI (lock, design, bench, coverage,
  mutants, the flow through global placement and the early checks) passes in
  a clean clone in 877 s;
- the partition routed to GDS with timing met at both corners in both modes
  (run 020, with the mended constraints);
- the clock slew repair at both levels and the final stage's TT slew gate
  (run 021 on run 017's top: 69.5 ps to 51.3 ps; run 020's partition:
  66.6 ps to 8.6 ps);
- signoff's ir check at the top as it stands, with the grid reinforced over
  the partitions' middles (run 019: 1.186% and 1.252% against 2%, on run
  017's routing with the grid rebuilt), so its 'tool:' row is gone;
- the hand-off set and the integration notes, with the views compared with
  the routed database at each corner (`make handoff-compare`);
- the project's own checks, each with a fault case.

Open (each in `signoff/pending` or below, with its figure):
- the partition's signoff after the FIFO change: its rtl check waits for a
  layout of the kept FIFO state, and its record for a recording run;
- the top from the new RTL: run 020's top with the first pass's trunk missed
  setup by 135 ps on its first extraction, with the estimator's clock tree
  spread over 100 ps, and was stopped;
- the top's clock budget (`clock-budget-top`): the trunk on M6 and M7 with
  regional taps is now the flow's clock-tree stage; at global route on run
  017's placement it put the top flops at 305.6 to 337.0 ps against 285 to
  350 ps and the pins 11.1 ps apart against 10 ps, with setup -0.5 ps (run
  018), but it has not been routed or extracted, nor judged together with
  the new grid, which takes half of M6 over the partitions' middles where
  the trunks also run;
- the block's timing views give the `clk_dacN` ports no clock insertion
  (`handoff-views-clk-dac`);
- the top's utilization (36% against 52%), set by the outline's two floors;
- the uplink power on the TDD workload that now carries a load, an
  estimation pass and host accesses in its uplink slot: not yet measured on
  routed netlists of the new RTL.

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
| `make four-state`, `make latency`, `make fifo-timing` | the four-state reset simulation, the latency check and the RTL-only FIFO word timing monitor alone |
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
