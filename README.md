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

The design is **not signed off**. The current state is the trial netlist: RTL,
testbench, constraints and both levels placed.

## Targets and results

Figures will be filled in from the runs listed in `runs/`.

## Layout

## Using the repository

The test command is

    make ci

which CI runs from `.ci/run`. It needs the tools of the chip machine image:
`signoff` (the project's sign-off command, needed for every check), Yosys with
read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7
platform, Verilator and Icarus Verilog.

| target | what it builds |
|---|---|
| `make ci` | sign-off checks of the sources (lock, design, bench), the partition through global placement, early sign-off of both levels and the floorplan check |
| `make branch-place` | `dpd_branch` from synthesis to detailed placement in `build/branch` |
| `make top-place` | `lemhi_dpd` from synthesis to detailed placement in `build/top` |

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/design_review.rst`: the review table
- `runs/`: the run table and the records of runs that decided something
- `signoff/pending`: every open sign-off item with its figure
