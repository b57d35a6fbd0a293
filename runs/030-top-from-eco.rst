Run 030: run 029's top from its ECO stage on, at 531b5ad
========================================================

Run 029's clean clone and build folder were copied and moved to 531b5ad,
which changes three things after the top's detailed route: the ECO reroutes
the nets on a wider-than-minimum rule along with the changed nets
(58821a4), the threshold stage also swaps a setup path's launch register,
and the partition pin trim takes a cost that steps past pins tied
earliest. The partition's results and the top up to detailed route were
marked current with ``make -t`` (their sources changed only in branches the
partition does not take: ``ECO_VT_REGISTERS`` and the reroute mode are the
top's, and the views' new step needs a partition instance), and ``make
signoff`` at eight threads rebuilt the top from its ECO stage on (16:02 to
17:42 UTC on 2026-12-23).

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold
   * - ECO, after its repair round, extracted
     - -52.92 ps (run 029: -55.15)
     - -2.22 ps
   * - threshold stage, after its trims and swaps
     - +4.64 ps (217 setup swaps, 254 in all)
     - +3.09 ps
   * - signoff, final extraction
     - +4.64 ps (func SS, the multiplier's ``re_im_high[15]``)
     - +3.09 ps

Signoff: partition SIGNOFF PASS (27). Top: **SIGNOFF FAIL lemhi_dpd (not
signed off): 27 passed; failed: slack; open: record.** The slack check
passed every item and failed only because its pending row was still in
place (removed in 98047c1). Crossings, rtl, routing, DRC, LVS, clocks,
IR and the rest pass.

The trim brought the partition pins 2.1 ps apart at SS (195.5 to 197.6 ps
in the clock plan) but left 15.8 ps at FF, and with the three near pins
about 13 ps later flat timing read hold -3.2 ps at func SS and shift SS on
``scan_in[2]`` into the first scan register of ``u_branch1`` (the top's own
timing, through the partition's view, had +3.09 ps). The trim's cost was
put back in 2e7c548; the threshold stage on this run's ECO database with
that trim (four threads, in a folder of its own) ended at setup +4.64 ps
and hold +3.09 ps, and flat timing on its final netlist passed in both
modes at every corner (func SS: setup +4.6 ps, hold +2.8 ps).

Own checks: scan shift, power ratio (uplink 10.9%), SLVT share (7.6%),
four-state, latency, hand-off, hand-off comparison (234 arcs within 1 ps;
the views' ``clk_core`` insertion now 272.1 to 374.5 ps at SS, as in the
database), IR split and the IR spread analysis pass; flat timing (above),
the clock plan (partition pins 15.8 ps apart at FF) and utilization
(35.7%) fail.

Trials beside it (not committed)
--------------------------------

- The ECO's repair round with the resizer's parasitics source set to
  ``detailed_routing`` (extracted wires kept, changed nets estimated from
  their global route), on run 029's routed top at four threads: the slew
  repair stopped at once on RSZ-0074 (no global route tree for a net that
  the clock round had rerouted).
- The threshold stage with the capture register as a last setup candidate,
  and separately with a capture clock buffer swapped one flavour slower for
  an endpoint with no data cell left: both sessions ended in a crash of
  the timer (an assertion in its graph tables, then a segmentation fault)
  after the first such swap.
