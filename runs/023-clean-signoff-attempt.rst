Run 023: ``make signoff`` from a clean clone of 67a9a3b
======================================================

``make signoff`` ran on a fresh clone of commit 67a9a3b with an empty build
folder on a new machine, eight threads a layout stage, from 12:18 UTC. It did
not end in a release: two faults of the flow stopped it, both now mended,
and its top missed setup by 55.6 ps at global route. A release run before
it (run 022) died with its machine and left nothing.

What stopped it
---------------

- Synthesis of the partition failed after 36 s: the flow's rule for the
  yosys netlist and its SDC names two targets without grouping them, so
  under ``make -j 2`` both started yosys and their copies of the SDC
  collided (``cp: cannot create regular file ... 1_synth.sdc: File
  exists``). The script went on; the top's ``make top-final`` then built the
  partition itself, but the partition's signoff run had already started on
  an empty build folder. Mended in fba0cc7: the flow runs one job at a time
  inside synthesis (checked: ``make -j 2 branch-synth`` on a fresh clone
  ends with rc 0), and when the first layout step fails the partition's
  signoff run waits for the top's make.
- The top's ECO stopped at its first regrouped clock leaf on ODB-0359
  (``Attempt to change the origin of FIRM instance
  clkbuf_leaf_20_clk_core_tap_net``): the top's tree stage leaves its clock
  buffers FIRM since ea4f05f, and the ECO's clock step moves a leaf's driver
  to the centre of its group. Mended in 13b7702. The clone was moved to
  13b7702 at 16:38 UTC (it changes only the synthesis call, the signoff
  script and the top's ECO clock step; no stage before the top's ECO reads
  them) and the top's ECO started again from run 023's routed database.
  Its clock round regrouped 10 leaves (up to 194 ps of slew on an
  ``clk_orx`` leaf before it); its repair round found setup -56.6 ps and
  hold -24.1 ps on the extraction, changed 1,563 cells, and its detailed
  route stopped on DRT-1231 (``u_conj_mult/sum_re_high[15]`` scan input
  without an access point) at 17:21 UTC. That stop is open.

Partition
---------

Built by the top's make from 12:19 to 13:35 UTC: synthesis to routing in
46 minutes, then the ECO (25 minutes; it routes every net again, 62,170
nets for 47 changed cells), the threshold stage, the final stage and the
views.

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
   * - synthesized cells
     - 56,630
   * - outline
     - 12,258 um2 (goal 12,340)
   * - setup at SS, func (signoff, extracted)
     - +3.3 ps
   * - hold at FF (signoff)
     - +7.6 ps
   * - IR drop (signoff)
     - 0.296% (2.07 mV)
   * - power (signoff)
     - 22.01 mW

Its signoff run (``signoff run signoff/dpd_branch.toml``, on the partition
as built, at 67a9a3b) gives SIGNOFF FAIL: 24 checks pass, slack (36 of 36),
corners, electrical, crossings (8 of 8), equivalence, routing, grid, IR and
power among them; DRC and LVS end in error because the partition's GDS was
never streamed (the top's make stopped before it needed it), and the record
is not written. The GDS was then streamed from the same final database
(16:38 UTC, in the clone at 13b7702, whose changes no partition stage reads),
and a second run, ``signoff run signoff/dpd_branch.toml --record``, gave
**SIGNOFF PASS dpd_branch: 26 passed** (DRC 3 of 3, LVS 7 of 7, slack 36 of
36), and wrote its 24 figures to runs/signoff.csv. It is the first signed-off
partition of the time-indexed FIFO RTL.

Top
---

Placed against the placed partition's views (12:26 to 12:29), clock trees
from 13:35 to 14:08 on the routed partition's views, global route to 14:20,
detailed route in 23 minutes to 14:46 with no violation.

Clock trees, at SS on the global route (the tree stage's own estimate):

- partition pins: branch0 195.2 ps, branch1 184.8 ps, branch2 188.5 ps,
  branch3 214.4 ps against 180 to 190 ps. Branch3's pin hangs on the east
  channel launch at x 247.3 um through about 130 um of minimum-width M6; the
  pin stage only adds delay, so a late pin stays late.
- top ``clk_core`` flops: 290.3 to 355.6 ps (spread 65.3 ps) at SS, 175.9 to
  233.6 ps (57.7 ps) at FF; ``clk_axi`` 308.2 to 315.5 ps.
- the estimator's six taps came out at 318 to 348.5 ps against the goal of
  320 ps: estimator4 (230 registers, farthest leaf 228 um from its gate) at
  338.1 ps and estimator6 (132 registers, 208 um) at 348.5 ps arrive late
  by their trunks alone, and the goal only adds delay.

Timing at global route: setup -55.6 ps, hold -0.9 ps. The worst path runs
inside the estimator's conjugate multiply, from ``operand_a0[12]`` clocked
at 347.8 ps to ``u_conj_mult/re_re_low[15]`` clocked at 299.7 ps: 48 ps of
the miss is the spread between the estimator's taps. On the first
extraction of the routed top: setup -55.8 ps, hold -8.3 ps, and 11
crossbar pins into ``u_branch3`` over the 320 ps slew limit (up to 397 ps).

Decided
-------

- The top's trunk at minimum width and twice the spacing (67a9a3b) gives
  no overflow and leaves the far partition's pin 24 ps late and the
  estimator's taps 65 ps apart. Both are causes that a fixed goal of 320 ps
  cannot reach. The next trials: the far partition's launch and ride at the
  0.160 um width alone, where M6 over the partitions is nearly empty, and
  the top's taps balanced to the latest tap of each region within the
  specification's 285 to 350 ps, judged at global route.
- Release 1.0 is not named from this run.
