Run 036: the top laid out again with its channels blocked
==========================================================

Run 035 laid out the port mends and left the top at setup -55.3 ps. Its
global placement had spread the band's logic down the channels between the
partitions, and the estimator's fourth clock tap stood in the partition row
with its leaves there. This run lays the top out again from its floorplan
on the same machine, at ``NUM_CORES=8``, in a clean clone of the commits
named below over the build folder of run 035, whose partition it keeps.

Changes
-------

- 51e55c6: soft placement blockages over the three channels between the
  partitions, from the core's south edge to the band (the partitions' signal
  pins are all on their north edges, so no top logic needs the channels).
  The tree stage also marks every clock cell untouchable during its setup
  and hold repair: in run 035 that repair cloned the ``clk_orx`` tap beside
  the capture's control registers, 178 um from the port, and the clone's
  input came to 468.6 ps of slew at sign-off against 320 ps.
- 40527bb: the tree stage's channel and tap launches stand in two columns,
  2.7 um west and east of the channel's centre, in turn. With the new
  placement, the first global route of the tree stage stopped on GRT-0229
  (an edge usage of 65,439 against 3,400, a count wrapped below zero) in
  the gcell column at x = 246.8 um, y = 144.2 um, where five wide-rule
  launch nets left cells stacked in one column. The same database routed
  with the launches staggered; dropping the rule on the one launch at that
  gcell (``clk_capture_east_launch``) did not.
- f4c30a5: the ECO's retry after DRT-1231 now reads the router's own
  wording ("Pin NAME does not have access point"). It had matched only
  "has no access point", so the ECO's first attempt stopped on the first
  DRT-1231 (``u_observe.u_estimator.abs_q[2]`` D, in the repair round).

``flow/eco.tcl`` is also a source of the partition's ECO stage, so the
make after f4c30a5 rebuilt the partition from its ECO on. Its final
netlist has the same md5 as release 1.0's (bd9979bf), its LEF and three
Liberty views are byte for byte the ones collected in run 035, and its
SPEF differs only in the date line. The top's tree, global route and
detailed route stages, which had been built against those same views, were
then marked as newer than the rebuilt views by hand (``touch``), so that
make went on from the top's ECO rather than build the tree again.

Placement
---------

Cells below the band, by channel (the gap west of ``u_branch0`` holds
loader logic beside the table SRAMs and is not blocked):

.. list-table::
   :header-rows: 1

   * - place
     - run 035
     - run 036
   * - west of ``u_branch0``
     - 410
     - 465
   * - between ``u_branch0`` and ``u_branch1``
     - 1,093 (51 loader registers)
     - 34
   * - between ``u_branch1`` and ``u_branch2``
     - 3,467 (23 estimator registers)
     - 34
   * - between ``u_branch2`` and ``u_branch3``
     - 3,546 (81 estimator registers)
     - 68
   * - estimator registers below y = 150 um
     - 104 of 1,002
     - 0 of 1,002

Setup at global placement went from -243.3 ps to -29.4 ps and after
detailed placement from -117.8 ps to -26.7 ps (ideal clocks, placement
estimates).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run 035
     - run 036
   * - tree stage, setup repair
     - -210.3 to -165.4 ps, 2 cells cloned (the ``clk_orx`` tap among them)
     - -116.1 to -85.9 ps, no clone; -57.6 ps at the stage's end
   * - global route after repair
     - -70.1 ps
     - +0.2 ps, hold +7.9 ps, no overflow, 102 threshold swaps
   * - detailed route
     -
     - 0 violations; setup +4.4 ps, hold -2.2 ps on its extraction
   * - ECO (clock round, repair round)
     - -54.7 ps after extraction, 909 threshold swaps
     - +12.0 ps and hold +8.3 ps after extraction; 4 threshold swaps, 250
       hold buffers; the detailed route stopped twice on DRT-1231
       (``abs_q[2]`` D, then ``g_lane[3].u_ingress.smp_tdata[17]`` D) and
       routed on its third attempt
   * - threshold stage
     - stopped after 16 swaps at -55.3 ps
     - 2 setup swaps and 20 threshold swaps, +20.78 ps (its margin is 20
       ps), hold +3.6 ps
   * - final extraction, SS
     - setup -55.3 ps, hold -5.8 ps
     - setup +22.8 ps (clk_core), hold +3.6 ps
   * - final extraction, FF
     - hold +0.9 ps
     - hold +4.3 ps

The estimator's clock now has three taps instead of six, since its
registers fit three groups of 75 um radius; the largest
(``clk_estimator3``, 467 registers) came out of the tree stage at 357.1
to 380.6 ps at SS, the others at 301 to 355 ps. The threshold stage's trim
took it to 359.7 ps. The final extraction reads the top's ``clk_core``
flops at 302.9 to 344.6 ps at SS (run 035: 293.7 to 363.0 ps). The
partition pins end 16.4 ps apart at SS and at FF on the trim's own reading
(``u_branch3`` at 205.7 ps, the others 190.9 to 207.4 ps after the trim).

Sign-off
--------

``make signoff`` ran in a clean clone of f4c30a5 over the build folder at
``NUM_CORES=8`` from 01:46 to 03:28 UTC on 2026-12-25 (6,130 s, exit
status 2 from the two listed own-check misses). The layout steps found
both levels built. Before the top's signoff run began, the clone moved to
9a03f94, whose only changes are the recorded figures and the pending rows
below. The clone had no locked folder beside it, so lock was not
applicable in both runs; ``signoff run --only lock`` on each level of the
same clone, with the folder in place, passed (3 of 3 items each).

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``dpd_branch``
     - SIGNOFF PASS dpd_branch: 27 passed; not applicable: lock, frozen,
       macros, antenna, rebuilt, levels, faults; the record judged (26 of
       26); setup +3.3 ps, hold +7.6 ps
   * - ``lemhi_dpd``
     - SIGNOFF PASS lemhi_dpd: 29 passed; not applicable: lock, frozen,
       antenna, rebuilt, faults; the record judged (26 of 26); setup
       +20.8 ps at SS, hold +3.6 ps; crossings 13 of 13, rtl 141 of 9,621
       compare points on random cycles, coverage 98.3% of lines and 98.1%
       of branches, mutants 26 of 30 and 19 of 20 (the survivors of run
       035), IR VDD 1.066% and VSS 0.963%, power 152.9 mW

Record. Before the whole run, ``signoff run --only slack, electrical,
clocks, routing, exceptions, placement, power, constrained, size, sdc,
parasitics, corners --record`` on the top's final database passed every
item but the pending rows under which nothing failed any more (the slack,
electrical and record rows of run 035, removed in 9a03f94). It wrote 13
figures. Its power figure (64.9 mW) was not committed: the partition's
signoff folder was being emptied by the partition's run at the time, so
the four partitions' 88 mW were missing from it. The recorded 153.7 mW
stayed, and the whole run judged its 152.9 mW against it. The other
figures committed are setup +20.8 ps, hold +3.6 ps, wire length 366,028
um, cell area 4,066 um2, 27,026 synthesised cells, 13,389 timed and 1,952
excepted endpoints.

Own checks
----------

14 of 16 steps pass: both layouts, both signoff runs, scan shift (11
chains, 4,036 shifts), flat timing (func SS setup +14.8 ps, hold +3.6 ps
at SS, +4.3 ps at FF, +6.7 ps at TT; every mode and corner), power ratio
(uplink 10.2%, 14.64 of 144.18 mW at TT, an estimate), SLVT share
(partition 4.5%, top 0.5%, 162 of 35,469), four-state (0 of 8,800
samples), latency (3 cycles from every strobe to every region, 2 cycles
for every crossbar pair), hand-off, hand-off comparison (234 arcs within
1 ps at SS, TT and FF), the IR spread analysis (top VDD 1.039%, VSS
0.783%) and the IR split (1.333% and 1.079% in all against 3%). Two fail,
both listed in ``signoff/pending``:

- clock plan: partition pins 183.8 to 198.1 ps at SS (14.3 ps apart) and
  18.2 ps apart at FF against 10 ps (``clock-budget-top``); the top's
  ``clk_core`` flops at 302.9 to 344.6 ps now lie inside their 285 to
  350 ps;
- utilization: 35.5% against 52% (``utilization-top``).

The integration notes' generated tables (``make handoff-doc``), the clock
plan document (``make clock-plan-doc``) and the README's two pictures were
written from this build.

Open after this run
-------------------

- The partition pins' spread at the top and the top's utilization, as
  before.
- ``signoff run --release`` was not run on this build.
