Run 031: run 030's top from its threshold stage on, at 98047c1
==============================================================

Run 030's checkout and build folder were copied at 17:27 UTC on 2026-12-23
and moved to 2e7c548 (the partition pin trim as before 531b5ad), then to
98047c1 (pending rows only) before its signoff runs started. ``make
signoff`` at eight threads rebuilt the top's threshold stage and final
stage on run 030's ECO database; the partition and the top up to its ECO
are those of runs 029 and 030 (the top's ECO of run 030 at 531b5ad, whose
ECO stage is the same at 98047c1). The run's steps ran from 17:27 to 19:14
UTC.

The result is what a clean checkout of 98047c1 would build only if the
flow repeats exactly: the partition's final netlist is the same in runs
027 to 029, and the threshold stage and final stage, run once at four
threads and once at eight, gave the same setup, hold and flat-timing figures. It is not a clean-clone
run and does not stand in for one.

Signoff
-------

- Partition: **SIGNOFF PASS dpd_branch: 27 passed** (setup +3.3 ps at SS,
  hold +7.6 ps at FF).
- Top: **SIGNOFF OPEN lemhi_dpd (not signed off): 28 passed; open:
  record.** Every other check passes: size, structure, design,
  equivalence, crossings, grid, placement, parasitics, electrical, slack
  (setup +4.64 ps at SS on the multiplier's ``re_im_high[15]``, hold
  +3.09 ps at FF), corners, LVS, routing, bench, clocks, constraints,
  exceptions, SDC, coverage, macros, power, IR (1.07%), gate-level
  simulation, rtl (144 of 9,609 compare points on random cycles, as
  before), mutants, DRC, levels and goals. The record fails only because
  the recorded figures are run 017's.

Threshold stage: the trim left the partition pins at 190.1 to 204.8 ps at SS
(its own reading; 14.7 ps apart at SS and 14.9 ps at FF), 217 setup swaps
with the launch registers among the candidates, 249 swaps in all; setup
+4.64 ps, hold +3.09 ps, no register clock pin over 54 ps at TT.

Own checks
----------

Scan shift, flat timing (every mode and corner; func SS setup +4.6 ps,
hold +2.8 ps), power ratio (uplink 10.9%, 15.79 of 145.12 mW at TT, an
estimate), SLVT share (7.6%, 2,760 of 36,448 cells), four-state, latency,
hand-off, hand-off comparison (234 arcs within 1 ps at SS, TT and FF), IR
split (top VDD 0.972%, VSS 0.787% of its 2%) and the IR spread analysis
pass. Two fail, both listed in ``signoff/pending``:

- clock plan: the partition pins 182.9 to 197.4 ps at SS, 14.5 ps apart,
  and 17.7 ps apart at FF, against 10 ps (top ``clk_core`` registers
  297.0 to 334.8 ps at SS, skew 37.7 ps; across the hierarchy 83.5 ps at
  SS);
- utilization: 35.7% against 52%.

``make clock-plan-doc`` and ``make handoff-doc`` wrote the clock plan and
the integration notes' tables from this run's figures.

Recording run
-------------

With the record's pending row removed (b15695b), ``signoff run
signoff/lemhi_dpd.toml -j 8 --record`` ran on run 031's build from 19:16 to
19:49 UTC and renewed the top's rows of ``runs/signoff.csv`` (the bench's
TDD windows and latency spread of the time-indexed FIFO, the three FIFO
timing figures, cell and core area, power, slack, exceptions):

::

   SIGNOFF PASS lemhi_dpd: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults, record

This is a pass of the top on an incremental build, with the record not
judged in the run that writes it. Release 1.0 still needs ``make signoff``
from a clean checkout of the commit that holds these figures, passing at
both levels with the record judged, and ``signoff run --release`` on each
level.
