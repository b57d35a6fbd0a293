Run 015: make signoff from a clean checkout, with the fixes since run 013
========================================================================

``make signoff`` ran on a fresh clone of commit dad3f6f with an empty build
folder, twelve threads a layout stage and four jobs a signoff run. Since
run 013 the top carries the fix of DR-21, the partition abstracts that
block every threshold implant, and a BUFx4 beside every partition data
input. It started at 18:24; the layout of both levels was done at 21:03.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - partition, synthesis to views of the routed partition, with the top's placement
     - done
     - 65 min
   * - top, clock trees to final database and GDS
     - done, but 135 nets unrouted (see below)
     - 95 min
   * - partition signoff run
     - SIGNOFF PASS, 26 checks, record passes
     - 29 min
   * - top signoff run
     - stopped at 2,511 s with drc still running: 19 checks passed, parasitics, slack, clocks, lvs, routing and macros failed, ir open
     - 42 min
   * - own checks on the top
     - scan shift, SLVT share, four-state, latency and hand-off pass; flat timing and clock plan stop on 135 nets without parasitics, power ratio and utilization fail
     -

Partition
---------

The partition came out exactly as in run 013: ECO from +2.7 to +4.1 ps of
setup and +7.1 ps of hold on the flow's extraction, and signoff setup
+4.4 ps, hold +7.1 ps at FF, 64,600 routed cells, 24.77 mW. Its record
check, which compares every figure with run 009's recording, passes.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS, SS and FF (ps)
     - note
   * - clock trees, after repair (placement estimates)
     - -8.4
     - +0.5
     - partition pins 256.3 to 260.8 ps, 428 partition inputs buffered
   * - global route, before repair
     - -85.6
     - -49.0
     - no overflow, 8.8% of the routing used
   * - global route, after repair
     - -4.9
     - -12.7
     -
   * - detailed route, extracted (ECO round 1 input)
     - -1.1
     - -20.3
     - 9,486 violations after the first pass, none at the end, 26 minutes
   * - after the clock round, extracted
     - -20.0
     - -36.7
     - 16 leaf nets regrouped, 45 leaf buffers resized, partition pins 250.1 to 277.7 ps brought to 259.2 to 264.8 ps
   * - after the repair round, extracted
     - -15.1
     - -3.7
     - 811 cells changed (670 hold buffers), 836 nets routed again, no router violation
   * - threshold swaps (resizer)
     - +10.9
     - -3.7
     - 61 swaps; 135 nets lost their wires

The clock round cost 19 ps of setup and 16 ps of hold here, where it cost
8 ps and nothing in run 013, and the repair round ended 3.7 ps short of
hold at the write port of an observation SRAM (``u_obs_mem3``, 50 ps of
hold in its view), where its own estimate had +10 ps.

The threshold stage left 135 signal nets without wires. The resizer's
swaps go through the incremental global router, which drops the wires of
every net on a swapped cell, and the stage never routes again; run 013's
threshold stage made no swap and so never showed it. The final database
and GDS of this run are therefore open on those nets, and flat timing and
the clock plan stopped on them::

    flat_timing: FAIL func SS, 135 driven nets without parasitics (first g_lane\[3\].u_xbar\/_290_/Y)

The top's signoff run was stopped at 2,511 s, with only drc still to
finish, by a command meant for another run that matched its command line.
Up to then it found the same open nets three times and the rest as
follows::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 135 of 41543 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.003668 ns (at least 0), u_observe/u_capture_orx/word[4]$_SDFFE_PN0P_/QN to u_observe/u_obs_mem3/u_macro/waddr_in[4]
    FAIL  clocks       17 of 22 items passed
            fail port_skew/func/SS/clk_core: 0.057819 ns (at most 0.04444), g_lane[3].u_ingress/smp_tdata[7]$_DFFE_PP_/CLK at 0.4691, mean 0.4113; 33 of 135 port registers over
            fail slew/func/TT: 69.521 ps (at most 60), u_observe/u_estimator/addr2[2]$_DFF_P_/CLK; 12 of 2181 pins over
    FAIL  lvs          6 of 7 items passed
            fail opens: 135 of 41549 nets open
    FAIL  routing      5 of 6 items passed
            fail opens: 135 of 41547 signal nets open
    FAIL  macros       19 of 20 items passed
            fail pending/*: nothing fails under the pending row lemhi_dpd:macros: remove the row

The partition LEF now agrees with the layout (the macros row had nothing
left under it). The port skew comes from the branch3 region tap, whose
registers the routed tree brought 60 ps after the other taps; the slew
from one estimator leaf that the ECO's clock round split on its own
extraction and that the repair round's reroute left at 74.9 ps at SS.

The threshold stage now makes its swaps on the database itself, repairs
hold by slower flavours as well, and fails if any net loses its wire. Run
017 takes this run's ECO database through the new stage.
