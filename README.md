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

![lemhi_dpd after global route](doc/images/lemhi_dpd_groute.png)

The top after its clock trunk and global route (run 010): the four
partitions (blue) along the south edge, the table store upright at the west
end, the capture and accumulator SRAMs (orange) along the north edge, the
seven regional clock gates (red) clustered under the `clk_core` port, top
cells green and flops dark blue. The picture is drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_png.py`.

**The design is not signed off.** The partition `dpd_branch` is signed off:
its whole signoff run gives SIGNOFF PASS (run 009). The top has its clock
trunk and a global route without overflow, but its detailed route was still
at 84 violations after 14 passes, all in one corner, when this landed
(run 010), so it has no GDS and no signoff run yet. The RTL is frozen at commit 5ec912e.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| routed partition, setup at SS and hold at FF (extracted) | 0 ps | setup +3.2 ps, hold +8.9 ps | 009, dc0fbac |
| whole signoff of the partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks (run 007 before it failed on slew alone) | 009, dc0fbac |
| top at global route, setup at SS and hold (SS and FF) | 0 ps | setup -20.6 ps on 11 endpoints, hold +8.5 ps, no overflow (run 008 on the earlier floorplan: +0.02 ps, +8.9 ps) | 010, 15c9f77 |
| routed top and its whole signoff run | SIGNOFF PASS | not reached: detailed route at 84 violations after 14 passes, all where the observation pins meet the band | 010, 15c9f77 |
| partition `clk_core` pins at the top, spread | 150 ps, within 10 ps | 264.5 to 268.2 ps at SS (late, placement estimates; the arrival missed, the spread met) | 010, 15c9f77 |
| top `clk_core` flops | 280 to 350 ps | 403 to 453 ps at SS at global route (missed: the trunk to the far partition takes 210 ps) | 010, 15c9f77 |
| partition `clk_core` tree from its pin, skew | 150 to 210 ps, 60 ps | 213 to 232 ps, 18.9 ps (SS, with the SDC's BUFx2 driver; missed by 22 ps) | 009, dc0fbac |
| `clk_dac` insertion from the pin, skew | at most 350 ps, 80 ps | 192 to 198 ps, 6.6 ps (SS) | 009, dc0fbac |
| `clk_axi` flops against the ungated `clk_core` flops | within 80 ps | 443 ps against 437 ps mean at SS after the trunk | 010, 15c9f77 |
| converter underruns on the workload | 0 | 0 | 009, dc0fbac |
| dropped samples on the workload | 0 | 0 | 009, dc0fbac |
| estimator cycles per sample | at most 9 | 9.000 | 009, dc0fbac |
| TDD strobe to first stopped or restored edge, every region | at most 4 cycles, equal | 3 cycles in all seven regions, stops and restores, with and without pending work | `make latency`, e56898e |
| crossbar latency, all twelve pairs | at most 4 cycles, equal | 3 from the port for every pair | `make latency`, e56898e |
| idle ratio per region on the workload | reported | branches 0.254 each, estimator 0.186, capture 0.186, loader 0.185 | `make clock-plan` (RTL part), 332afe4 |
| partition cells | about 26,000 | 64,461 routed (57,362 at synthesis) at `TABLE_DEPTH` 16 (missed) | 009, dc0fbac |
| top cells | about 17,000 | 37,878 at global route, with 294 clock delay buffers (29,379 at synthesis; missed) | 010, 15c9f77 |
| partition utilization | 58% | 64.2% routed | `make utilization` on run 009, a5d1f5c |
| top utilization | 52% | 36.0% at global route (missed) | `make utilization` on run 010, a5d1f5c |
| outline | about 2:1 | 430.7 x 204.9 um (2.10:1), partitions 81.2 x 150.4 um | 002, c98dc8e |
| SLVT share of cells | at most 28% | partition 5.6% (3,588 of 64,461, routed), top 6.4% (2,408 of 37,878 at global route) | `make slvt-share` on runs 009 and 010, a5d1f5c |
| uplink power over full load | at most 15% | 1.5% (2.26 of 146.24 mW at TT; estimate: routed partition, placed top, ideal clocks, typical-only SRAM views) | `make power-ratio`, 9ac8b7d |
| static IR drop, partition share | 1% | VDD 0.265%, VSS 0.234% | 007 through `make ir-split`, 9ac8b7d |
| static IR drop, top share | 2% | not run (no routed top) | |
| flat timing across the hierarchy | 0 ps in every mode and corner | not run (no routed top) | |
| control outputs unknown after reset (Icarus, four-state) | 0 | 0 of 8,800 samples | `make four-state`, 4301387 |
| scan shift through every chain | all pass | chains 0 to 10 pass, on the routed partition and the top after its clock trees and global route (1,964, 95 and 92 flops in the top's chains) | `make scan-shift` on runs 009 and 010, a5d1f5c |
| RTL coverage, lines and branches | 90% at both levels | 98.4% of lines, 98.1% of branches (top); partition passes signoff's coverage | 003 and 007 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 003, a6d6b81 |

Open items with their figures are listed in `signoff/pending`; the runs that
decided something are recorded in `runs/`, and `runs/signoff.csv` holds the
figures of the last recorded signoff run.

## RTL freeze

The RTL is frozen at commit 5ec912e, the last commit that changed `rtl/`.
Both levels are laid out from it. An RTL change after the freeze needs a
reason from a report, a review finding or a failing test, and the run record
names it. The open findings DR-16, DR-21 and DR-22 of the design review are
such reasons.

## Closed and open

Closed: the specification, interface note and review table; the RTL of both
levels at full size; the reference model and a ten-run testbench; constraints
for both modes at both levels; the partition routed to GDS and signed off;
the top's clock trunk; the project's own checks (scan shift, four-state
reset, strobe and crossbar latency, flat timing, clock plan, power ratio,
SLVT share, utilization, IR split), each with a fault case.

Open:
- the top's detailed route (the observation pins now enter on the band's
  part of the east edge), its GDS and its whole signoff run, and with them
  flat timing, the top's IR share and the clock-plan figures of the routed
  top;
- setup at the top: 20.6 ps short at global route in the estimator, whose
  clock tree spreads its leaves over 45 ps;
- the clock budget at the top: the partition pins arrive about 115 ps later
  than planned, so every top flop lands over the 350 ps limit;
- the planned sizes (the partition is about 2.4 times the plan at the smallest
  accepted table depth) and the top utilization (35% against 52%);
- the relative latency between branches across downlink runs (DR-16), the
  capture trigger after an observation reset (DR-21) and the merged table
  index registers (DR-22).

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
| `make top-cts`, `make top-groute`, `make top-final` | the top's clock trunk and trees, global route, and detailed route to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each and every own check, ending with a count (hours; not in CI) |
| `make scan-shift`, `make flat-timing`, `make clock-plan`, `make power-ratio`, `make slvt-share`, `make utilization`, `make ir-split` | the own checks on the routed databases, each failing on a missing file |
| `make four-state`, `make latency` | the four-state reset simulation and the latency check alone |

Each project check has a `-fault` twin that feeds it a broken input from
`tests/cases/` and fails unless the check fails.

`build/` is a local folder (a link to a cache folder on the development
machines) and is never committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review table
- `runs/`: the run table and the records of runs that decided something
- `signoff/pending`: every open sign-off item with its figure
