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
   * - own checks on the top
     - flat timing and clock plan stop on 135 nets without parasitics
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

The threshold stage now makes its swaps on the database itself, repairs
hold by slower flavours as well, and fails if any net loses its wire. Run
017 takes this run's ECO database through the new stage.
