Run 029: ``make signoff`` from a clean clone of 2810940 (flat top synthesis, ungated leaf taps)
================================================================================================

A clean clone of 2810940 was built with ``make signoff`` at eight threads
(07:26 to 11:13 UTC on 2026-12-23, exit status 2). 2810940 carries the top's
state machines kept as coded, the ungated ``clk_core`` registers on leaf
groups with taps of their own (3aa84e2) and the top synthesized flat.

Partition
---------

**SIGNOFF PASS dpd_branch: 27 passed.** Its final netlist is the same,
byte for byte, as in runs 027 and 028: the partition's flow repeats at a
fixed thread count.

Top
---

**SIGNOFF FAIL lemhi_dpd (not signed off): 23 passed; failed: rtl,
crossings, routing, slack, clocks; open: record.** Of these:

- rtl, routing and the ``clk_core`` port skew of clocks passed their
  measurement for the first time since run 017; they failed only because
  their pending rows were still in place, and fe0b219 takes the rows out.
  The rtl check paired every register of the flat netlist (runs 027 and 028:
  24 unpaired); routing had no marker (run 028: two M6 spacing markers).
- crossings: the entry for the ingress count's Gray code named
  ``count_gray_q`` alone, and flat synthesis merges its top bit with
  ``count_q[5]``. fe0b219 names both; the check run alone on this database
  (``--only crossings``) passes 13 of 13 items.
- slack: setup -1.04 ps at SS (func, TNS -6.9 ps) on 10 endpoints of the
  estimator's conjugate multiplier (worst ``operand_b0[12]`` to
  ``u_conj_mult.re_re_high[23]``); the threshold stage reported that path's
  data cells all SLVT already, with the launch register (61.4 ps clock to
  output, LVT) outside its reach. Hold +3.1 ps at FF, +11.7 ps at SS.
- record: as before, the recorded figures are run 017's.

Figures at the final extraction (SS unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - run 029
     - run 028
   * - top ``clk_core`` registers
     - 297.2 to 334.8 ps (2,183)
     - 285.7 to 436.9 ps
   * - ``clk_axi`` registers
     - 303.0 to 307.1 ps
     -
   * - ``clk_orx`` registers
     - 312.1 to 388.0 ps
     -
   * - partition ``clk_core`` pins (threshold stage's trim)
     - 190.1 to 204.8 ps at SS, 94.3 to 111.7 ps at FF
     - 193.2 to 198.6 ps
   * - setup, hold
     - -1.04 ps, +3.1 ps
     - +15.4 ps, +3.0 ps
   * - placed cells, synthesized cells
     - 36,448, 26,914
     - 
   * - standard-cell area
     - 4,130 um2
     - 4,627 um2 (run 027)
   * - IR drop (signoff's figure)
     - 1.07%
     -
   * - power
     - 153.7 mW (141.6 mW in the SRAMs)
     -

Stage by stage: the tree stage (08:34 to 09:10) placed the ungated taps as
``clk_core1`` (39 registers, west, own launch 83 um), ``clk_core2`` (458)
and ``clk_core3`` (99) near the gates, and ``clk_core4`` (28, east, own
launch 106 um), and put the partition pins at 181.8 to 192.1 ps. Global
route: setup -63.9 ps. The ECO's repair round reached +0.5 ps on its own
estimate, -55.2 ps once rerouted and extracted, hold -2.3 ps; the threshold
stage's trims and 304 swaps brought setup to -1.04 ps and hold to +3.1 ps.

The estimator's sixth tap came late at the tree stage (380 to 393 ps
against its region's goal of 340 ps; 395 to 411 ps on global route by the
diagnostic script): the write and read clock trunks of the first
accumulator SRAM hang on that tap's own launch net, which gives the tap a
176 ps input slew and 58 ps of wire. The threshold stage's trim brought the
tap to 358.1 ps.

Own checks
----------

Scan shift, power ratio, SLVT share (7.7% of cells), four-state reset,
latency, hand-off, IR split and the IR spread analysis passed. Failing:

- clock plan: partition pin spread 14.5 ps at SS and 17.7 ps at FF against
  10 ps. The top's ``clk_core`` registers (297.2 to 334.8 ps at SS, 175.8 to
  223.2 ps at FF) are inside the window of 285 to 350 ps.
- flat timing: func SS setup -21.5 ps, TNS -803.7 ps, on the transmit inputs
  (worst ``tx3_tvalid`` into the lane 3 ingress); hold +11.7 ps. The flat
  session's port budgets count from the register nearest the mean of every
  ``clk_core`` register, partition registers included (382.1 ps), while the
  top's own constraints count from the mean of the top's registers, as
  sign-off measures it with the partitions as macros.
- hand-off comparison: the top's timing view gives ``clk_core`` a latest
  insertion of 184.3 ps at SS (142.3 ps at TT, 118.6 ps at FF), below its
  own earliest (272.1 ps), against 374.5 ps in the database (a partition pin
  plus the partition's own tree). ``write_timing_model`` gives the latest
  insertion of a clock that reaches both registers and partition pins as the
  partition pin's; run 028's top registers were latest, so it did not show.
- utilization: 35.7% against 52%, as listed.

Trials before run 029
---------------------

Ungated taps. The tree stage of 3aa84e2 ran on run 028's placement
(eight threads, in a folder of its own) and its global route stage after
it. The ungated ``clk_core`` registers now form three groups: 545 beside
the gates (``clk_core2_tap``), 30 to the west (``clk_core1_tap``, on a
channel launch) and 51 to the east (``clk_core3_tap``, at 313.2, 157.9 um,
on a channel launch), where the lane 2 and lane 3 ingress registers sit.
Register clock arrivals at SS on that global route, counted as the
diagnostic script counts them (about 25 ps above the tree stage's own
figures, in both runs alike):

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - global route, run 029's tree stage
     - global route, run 027's tree stage
   * - ungated, beside the gates
     - 545
     - 334.3 to 362.2 ps
     - 314.0 to 405.8 ps (one tap, 626 registers)
   * - ungated, west
     - 30
     - 344.5 to 353.3 ps
     -
   * - ungated, east (lane 2 and 3 ingress)
     - 51
     - 320.6 to 341.3 ps
     -

The ungated registers spread over 41.6 ps instead of 91.8 ps. Setup at
global route was -66.8 ps (run 027: -54.9 ps), all of it inside the
estimator's conjugate multiplier as before, and hold -5.2 ps at SS on a
scan input there; the ECO and the threshold stage take those paths.

RTL check. On the synthesized netlist of 3aa84e2 (state machines kept as
coded), placed only through floorplanning, signoff's rtl check ran in 159 s
and failed as in runs 027 and 028: the same 24 RTL registers unpaired. The
unpaired registers drive module outputs (``cap_resp``, ``est_resp``,
``est_code``, ``pass_running``, ``axi_awready``) or were merged by synthesis
(``count_q[5]`` with ``count_gray_q[5]``, two bits of ``slot_term_prev_q``,
half of ``dac_reset_hold_q``), and the state registers behind them follow.
Each unit's synthesized module against its RTL in a bounded check of our
own (Yosys miter, 20 to 25 cycles after a reset of three) found no
difference in ``sample_ingress``, ``capture_read``, ``capture_ctrl``,
``estimator_ctrl`` and ``axi_lite_slave``. The same RTL synthesized flat
passed the check: 7 of 7 items, 144 of 9,609 compare points on random
cycles (the multiplier's). The flow's top synthesis is flat from 2810940.

Trials after run 029 (not committed)
------------------------------------

Estimator SRAM trunks. On run 029's placement, a tree stage that offered
the estimator's channel launch to the accumulator SRAMs' clock trunks
instead of the own launch of the tap beside them brought the estimator taps
to 315.9 to 341.3 ps at the tree stage (goal 321.2 ps), but the stage's own
final global route ended congested (GRT-0115, ``clk_core`` up to 618.9 ps)
and the global route stage stopped on GRT-0228 (edge usage 65,516 against
3,300), as in run 026 when rule nets left the channel cells. The same with
those trunks on the default rule stopped in the same way. Neither was
committed; the estimator's sixth tap stays late and the threshold stage's
trim takes it into the window.
