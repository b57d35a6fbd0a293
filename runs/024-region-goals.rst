Run 024: ``make signoff`` from a clean clone, with region goals for the top's taps
=================================================================================

``make signoff`` ran on a fresh clone of commit bbc2265 with an empty build
folder, eight threads a layout stage, from 19:18 UTC. Its partition was
built and signed off. Its top was stopped in its clock-tree stage at 20:55
UTC after a trial of the same stage (below) showed global-route congestion;
the clone was moved to 3dc6a20 and ``make signoff`` started again at 20:59
UTC. The commits between change only the top's clock-tree stage and the
specification, and make, which decides by the content of each source, found
the partition and the placed top up to date and rebuilt the top from its
clock-tree stage on.

Partition
---------

Synthesis to views from 19:18 to 20:21 UTC. The final netlist and DEF have
the same checksums as those of a second build of the same partition
sources in another folder at the same thread count, and its figures equal
run 023's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
   * - setup at SS, func (final stage, extracted)
     - +3.3 ps
   * - hold at FF (final stage, extracted)
     - +7.6 ps

Its signoff run (``signoff run signoff/dpd_branch.toml -j 4``, part of
``make signoff``) gave **SIGNOFF PASS dpd_branch: 27 passed** (DRC 3 of 3,
LVS 7 of 7, slack 36 of 36, record 26 of 26). Not applicable: lock, frozen,
macros, antenna, rebuilt, levels, faults.

Trials of the top's clock-tree stage
------------------------------------

Each trial ran the top's clock-tree stage (and, for the first two, its
global route) on the placed top of this run, in a folder of its own, at four
or six threads.

- Against the placed partition's views (commits bbc2265 and a variant
  without the far rule): the views gave each partition clock pin 820 to 900
  ps of latency and put setup at about -470 ps and hold at about -490 ps at
  the partition boundary, so only the top's own taps can be read from these
  trials. With the region goals the estimator's taps came out at 325.3 to
  354.6 ps without the far rule and 325.5 to 349.6 ps with it (run 023: 318
  to 348.5 ps). Stopped in the repair step.
- Against the routed partition's views, bbc2265 (goals taken a second time
  after the first balance): the second pass raised the estimator's goal to
  340 ps, and its taps came out at 340.2 to 377.5 ps (estimator4 360.9,
  estimator6 377.5): the far taps moved later as the others took their
  delay. Partition pins 174.8, 184.8, 188.6 and 195.2 ps; the far partition
  (branch3) came from 214.4 ps to 174.8 ps on the 0.160 um rule.
- Against the routed partition's views, 958d762 (the estimator's shared
  launch on the 0.160 um rule as well): the stage's global route ended
  congested (GRT-0115) at each refresh and ran all its congestion passes,
  so the stage had not reached its balance after 33 minutes. Stopped.

The run's top took the remaining choice (3dc6a20): region goals set once,
and the 0.160 um rule only on the far partition's launch.

Top
---

Tree stage from 20:59 to 21:26 UTC, global route to 21:35 with no overflow.

Clock trees, at SS on the tree stage's global route:

- partition pins: branch0 195.2 ps, branch1 184.8 ps, branch2 188.6 ps,
  branch3 174.8 ps against 180 to 190 ps (run 023: 184.8 to 214.4 ps). The
  pin stage only adds delay in whole buffers, so branch3 stays 5 ps early
  and branch0 5 ps late.
- estimator taps before the window 214.6 to 331.8 ps; region goal 331.8 ps;
  after the window 325.4 to 355.5 ps. Estimator6, whose goal was its own
  latency, came out 23.7 ps later with no delay buffer of its own.

At the global route stage (its own report): top ``clk_core`` flops 289.8 to
364.9 ps at SS (75.1 ps apart), 176.4 to 239.7 ps at FF; setup -57.3 ps,
TNS -2,172 ps, hold +6.2 ps. The worst path runs from the estimator's
``operand_a0[7]``, clocked at 365.8 ps through estimator1's tap and five
delay buffers, to ``u_conj_mult/re_re_low[14]``, clocked at 299.3 ps on
estimator2's tap: 66.5 ps apart, where the tree stage had the two taps'
means at 334.8 and 325.4 ps. The second runs from estimator5's tap, which
the balance had sized down to a BUFx2 (85.6 ps on the shared launch), at
363.5 ps. So the region goal brings the taps' means together at the tree
stage, but between the tree stage and global route the spread inside the
estimator grows by about 50 ps; the goal alone does not close the path.

Decided
-------

- Region goals once, with the 0.160 um rule on the far partition's launch
  only. A second pass chases the far taps; the rule on the estimator's
  shared launch congests global route.
- Sizing a tap head down to a BUFx2 to meet a goal leaves a tap whose delay
  moves with its load and slew; and the tap means of the tree stage do not
  hold to global route. The next trial belongs to the estimator's tree
  itself: its taps on their own trunks in place of one shared launch
  (eleven loads), and the ECO's clock round balancing the estimator's taps
  against each other on the extraction, as it does for the leaves within a
  tap.

Routed top
----------

Detailed route from 21:35 to 21:59 UTC. On the first extraction of the
routed top (the ECO's clock round, before any change): setup -96.8 ps,
hold -49.1 ps. The estimator's taps read 326.6 to 424.0 ps: those that hang
on the estimator's shared channel launch (estimator3 to estimator6) came
30 to 70 ps later than global route had them, and estimator5's tap, sized
down to a BUFx2 by the tree stage, took 116.9 ps behind that launch.

A trial of a new step of the ECO's clock round on this routed database and
its extraction (commit c3bd9d7, in a folder of its own): the taps of each
region are sized towards the median of their means along each tap's
single-fanout chain. The estimator's taps went to 383.5 to 423.1 ps (the
late ones have no chain that can be sized without moving the others), and
setup went from -96.8 ps to -57.0 ps, hold from -49.1 ps to -71.9 ps,
before any data-path repair.

How the run ended
-----------------

The top's ECO (commit 3dc6a20, no region-tap step) ran both rounds. Its
clock round changed 90 cells and routed 120 nets again. Its repair round
started at setup -96.4 ps and hold -48.1 ps on a fresh extraction. Setup
repair ended at -38.2 ps on its own estimate (2,163 buffers), hold repair
at +10.0 ps; 2,964 cells changed and 5,226 nets were routed again, with no
DRT-1231 stop. The stage then stopped on its placement check (DPL-0033):
ten cells overlapped clock buffers that the clock round had resized. The
tree stage leaves clock buffers FIRM, and the ECO legalizes only cells
that are not FIRM, while it locks their unchanged neighbours. Mended in
fbd3dcf: a changed FIRM cell is legalized and set FIRM again after.

With no final top, the top's signoff run gave SIGNOFF FAIL (5 checks
passed, the rest failed or were in error for want of the top's files), and
the own checks that read the final top failed. Four-state and latency
passed. The partition's signoff run passed (above). When the own checks
started, their make began the top's ECO again, and it was stopped.
