Run 033: make signoff from a clean clone of 3b25d52, and the release runs
=========================================================================

A clean clone of 3b25d52 on a new machine, with an empty build folder, ran
``make signoff`` at ``NUM_CORES=8`` from 20:40 UTC on 2026-12-23 to 00:47
UTC on 2026-12-24 (14,801 s, exit status 2 from the two listed own-check
misses). The clone's lock comparison ran against the locked limits (lock
passes at both levels). ``signoff run --release`` ran on each level of the
same build, each with its own output folder and four jobs: the partition's
beside the top's layout (22:32 to 23:11 UTC), the top's beside the top's
own signoff run of ``make signoff`` (23:53 to 00:46 UTC).

Signoff
-------

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``'s run
     - ``signoff run --release``
   * - ``dpd_branch``
     - SIGNOFF PASS dpd_branch: 28 passed
     - SIGNOFF PASS dpd_branch: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
   * - ``lemhi_dpd``
     - SIGNOFF PASS lemhi_dpd: 30 passed
     - SIGNOFF PASS lemhi_dpd: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

Both levels judged the record against ``runs/signoff.csv`` (26 of 26 items
at each level): the partition's figures are those recorded from run 023
in 665922c, the top's those recorded from run 031 in 8681cf1, and each
level's figures here lie within 2% of them.

Main figures (top, release run): setup +4.64 ps at SS (func, the
estimator multiplier's ``re_im_high[15]``), hold +3.09 ps at FF; IR drop
VDD 1.066%, VSS 0.963% against 2%; power 153.7 mW on the workload;
coverage 98.2% of lines and 98.1% of branches; mutants 26 of 30 over all
modules and 19 of 20 in control logic; 144 of 9,609 compare points of the
rtl check rest on random cycles. Partition: setup +3.3 ps at SS, hold
+7.6 ps at FF, IR 0.294% and 0.296% against 1%, coverage 100% of lines and
98.9% of branches, mutants 29 of 30 and 19 of 20.

Mutant survivors (release runs), not yet answered by a better test:

- top, all modules: ``estimator.sv:101`` (``clear_addr[1]`` inverted),
  ``xbar_select.sv:15`` (bit 7 of the select's shift amount),
  ``lemhi_observe.sv:228`` (the fourth actuator SRAM's chip enable stuck
  at 1) are the three of run 003; ``lemhi_regs.sv:441`` makes an
  ``UNDERRUNS`` counter's increment take the count of the branch two
  away, which the host run's slips of each branch in turn were meant to
  show; why they do not is not yet analysed;
- top, control: ``dac_fifo.sv:150`` (``idle_known`` inverted in the closed
  state's next-state term, in ``u_branch1``), not yet analysed;
- partition: ``gain_tables.sv:29`` (all) and ``dpd_branch.sv:193``
  (control), the table-kind writes of run 003's partition survivor.

Layout
------

The partition's final netlist is the same as in runs 027 to 031 (setup
+3.3 ps, hold +7.6 ps). The top repeats run 031 to the figure from a clean
build: global route setup -63.91 ps, the ECO's repair round -52.92 ps after
its reroute and extraction, the threshold stage's trim (partition pins
190.1 to 204.8 ps at SS on its own reading) and 217 setup swaps then
+4.64 ps and +3.09 ps, no register clock pin over 54 ps at TT.

Own checks
----------

14 steps pass: both layouts, both signoff runs, scan shift (11 chains,
4,036 shifts), flat timing (every mode and corner), power ratio (uplink
10.9%, 15.79 of 145.12 mW at TT, an estimate), SLVT share (partition 4.5%,
top 7.6%), four-state, latency, hand-off, hand-off comparison (234 arcs
within 1 ps at SS, TT and FF), the IR spread analysis (top VDD 0.972%, VSS
0.787%) and the IR split (VDD 1.266%, VSS 1.083% in all against 3%).

Two fail, both listed in ``signoff/pending``:

- clock plan: partition pins 182.9 to 197.4 ps at SS, 14.5 ps apart, and
  17.7 ps apart at FF, against 10 ps (``clock-budget-top``);
- utilization: 35.7% against 52% (``utilization-top``).

The clock plan, the integration notes' generated tables, the floorplan map
(``make layout-map``, the same picture as run 029's) and the layout picture
(``scripts/gds_png.py`` on the hand-off GDS) come from this run.

This is the release 1.0 run.
