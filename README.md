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

![lemhi_dpd placed](doc/images/lemhi_dpd_placed.png)

The top after detailed placement (run 002): the four partitions (blue) along
the south edge, the table store upright at the west end, the capture and
accumulator SRAMs (orange) along the north edge, top cells green and flops dark
blue.

**The design is not signed off.** Both levels are placed at full size, and the
partition is routed to GDS with its first whole sign-off run (run 005), which
fails on slack, slew, crossings and the scan entries of the equivalence
checks. The top's clock trees and routing are still to come.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| placed setup slack at SS, partition (5% OCV, uncertainty, scan, gates) | within 5% of 888.8 ps (-44 ps) | -26.6 ps (TNS -439.7 ps, hold +21.6 ps, ideal clocks) | 002, c98dc8e |
| placed setup slack at SS, top | within 5% of 888.8 ps (-44 ps) | -11.7 ps (TNS -29.1 ps, hold +36.7 ps, ideal clocks) | 002, c98dc8e |
| routed partition, setup at SS and hold at FF (extracted) | 0 ps | setup -11.9 ps, hold -4.9 ps, all on `xbar_in` to `neighbour_2` (missed) | 005, b6f6167 |
| signed-off setup and hold of the top | 0 ps | not run yet | |
| converter underruns on the workload | 0 | 0 | bench `test=workload`, a6d6b81 |
| dropped samples on the workload | 0 | 0 | bench `test=workload`, a6d6b81 |
| estimator cycles per sample | at most 9 | 9.000 | bench `test=workload`, a6d6b81 |
| TDD strobe to first stopped or restored edge, every region | at most 4 cycles, equal | 3 cycles in all seven regions, stops and restores, with and without pending work | `make latency`, e56898e |
| crossbar latency, all twelve pairs | at most 4 cycles, equal | 3 from the port (coupled register loaded 2 edges after the top's ingress register) for every pair | `make latency`, e56898e |
| partition cells | about 26,000 | 63,540 (57,362 at synthesis) placed at `TABLE_DEPTH` 16 (missed) | 002, c98dc8e |
| top cells | about 17,000 | 34,389 placed (missed) | 002, c98dc8e |
| partition utilization | 58% | 58.0% after the scan swap | 002, c98dc8e |
| top utilization | 52% | 34.1% (missed) | 002, c98dc8e |
| outline | about 2:1 | 430.7 x 204.9 um (2.10:1), partitions 81.2 x 150.4 um | 002, c98dc8e |
| SLVT share of cells | at most 28% | 0% at both levels (LVT only) | `make slvt-share` on run 002, 4e2c750 |
| partition `clk_core` tree from its pin, skew | 150 to 210 ps, 60 ps | 164 to 183 ps, 18.7 ps (SS) | 005, b6f6167 |
| `clk_dac` insertion from the pin, skew | at most 350 ps, 80 ps | 145 to 151 ps, 6.0 ps (SS) | 005, b6f6167 |
| top clock insertion, skew, `clk_axi` alignment | see the specification | not measured (no top clock tree yet) | |
| uplink power over full load | at most 15% | 1.5% (108.39 and 1.60 mW at TT; estimate: placed netlists, ideal clocks) | `make power-ratio`, 2918b07 |
| static IR drop per rail | 3% (1% partition, 2% top) | not run yet | |
| control outputs unknown after reset (Icarus, four-state) | 0 | 0 of 8,800 samples | `make four-state`, 4301387 |
| scan shift through every chain | all pass | partition 3,725 and 45 flops, top 1,964, 95 and 92, partitions' chains through the top | `make scan-shift` on run 002 databases, 4301387 |
| RTL coverage, lines and branches | 90% | 98.4% of lines, 98.1% of branches | 003, a6d6b81 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 003, a6d6b81 |

Open items with their figures are listed in `signoff/pending`; the runs that
decided something are recorded in `runs/`.

## Closed and open

Closed: the specification, interface note and review table; the RTL of both
levels at full size; the reference model and a ten-run testbench that passes
on the RTL; constraints for both modes at both levels; both levels placed
within 5% of the period; early sign-off of both levels (lock, sdc,
constrained, exceptions, taps).

Open:
- the partition's timing at its `xbar_in` port, slew in the tables, the
  crossing and scan entries of its sign-off configuration;
- the top's clock trees, routing and GDS, views from the routed partition and
  the whole sign-off run of the top;
- the planned sizes (the partition is about 2.4 times the plan at the smallest
  accepted table depth) and the top utilization (34% against 52%);
- the relative latency between branches across downlink runs (DR-16);
- the project's own scripts for flat timing, clock plan figures and the IR
  split; the power ratio on the routed design.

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
| `make ci` | sign-off of the sources (lock, design, bench, coverage, mutants), the four-state reset check, the strobe and crossbar latency check, the partition through global placement with the flow gate and the floorplan and scan check (each with its fault case), the partition's views, the top's synthesis and early sign-off of both levels |
| `make branch-place` | `dpd_branch` from synthesis to detailed placement in `build/branch` |
| `make branch-final` | the partition's clock trees, routing, fill, GDS and timing at SS and FF after extraction |
| `make branch-views` | the partition's LEF and one Liberty view per corner (from the placed database, until the top moves to the routed one) |
| `make top-place` | `lemhi_dpd` from synthesis to detailed placement in `build/top` |
| `make scan-shift` | shift through every chain of both placed levels (about 6 minutes, not in CI) |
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
