Run 017: run 015's top through the mended threshold stage
=========================================================

Run 015's threshold stage left 135 nets unrouted. This run copied run 015's
build folder (commit dad3f6f) and took its routed top from the ECO database
(``eco.odb``) through the threshold stage and the final stage of commit
4601afe, with the partition, the top's layout up to the ECO and the
partition's signoff run unchanged. The stage was run three times on the way
to that commit, each from the same ECO database, a few minutes each at four
to eight threads.

The threshold stage
-------------------

The stage now makes every swap on the database itself and fails if a net
loses its wire (none did). It first trims the partition pins' trunks, then
each region tap's delay chain, then repairs setup to 20 ps and hold to 3 ps
by flavour swaps on the worst paths::

    ECO clock trim: before  u_branch0 260.9/135.5  u_branch1 261.2/132.1  u_branch2 260.6/134.6  u_branch3 271.5/144.9 ps (SS/FF), spread 10.9 ps at SS, 12.7 ps at FF
    ECO clock trim: after  u_branch0 260.9/135.5  u_branch1 268.0/134.4  u_branch2 260.6/134.6  u_branch3 264.2/142.7 ps (SS/FF), spread 7.5 ps at SS, 8.4 ps at FF
    ECO clock trim: tap goal 440.6 ps at SS, 224.6 ps at FF
    ECO clock trim: tap branch0     33 registers, 12 chain buffers,  3 swaps, 418.1/211.0 ps before, 442.5/219.1 ps after (SS/FF)
    ECO clock trim: tap branch3     33 registers, 11 chain buffers, 11 swaps, 501.1/270.1 ps before, 449.9/255.0 ps after (SS/FF)
    ECO clock trim: tap capture    201 registers, 10 chain buffers,  4 swaps, 457.8/231.2 ps before, 439.5/226.2 ps after (SS/FF)
    ECO vt: 41 swaps for setup
    ECO vt: 4 swaps for hold

.. list-table::
   :header-rows: 1

   * - threshold stage
     - setup at SS (ps)
     - hold at FF (ps)
     - swaps
     - flat timing, func SS setup (ps)
   * - run 015, resizer, 10 ps margin
     - +10.9
     - -3.7
     - 61 (135 nets lost their wires)
     - stopped on the open nets
   * - own swaps, 10 ps margin, pin trim only
     - +11.6
     - +3.1
     - 19
     -
   * - own swaps, 10 ps margin, pin and tap trims
     - +11.3
     - +3.1
     - 41
     - -4.9 (the crossbar select path into ``u_branch3``)
   * - own swaps, 20 ps margin, pin and tap trims (this run)
     - +20.0
     - +3.1
     - 69
     - +12.3

The second trial's signoff run failed the clock port skew: the lane 3
ingress registers, on the branch3 tap, were 57.7 ps off the mean of the
``clk_core`` port registers at SS against 44.4 ps. The tap trim mended it.
Flat timing of the third trial then missed by 4.9 ps on the crossbar select
path that run 013 missed by 52.0 ps: with the partition's input buffers the
path is short of only the partition's own input wire, which the top's view
leaves out and which cost about 16 ps here. The stage's setup margin at the
top is now 20 ps.

Signoff and own checks
----------------------

The whole signoff run of the top, eight jobs, with ``--record`` and the
pending list of the commit that records this run, took 28 minutes::

    PASS  slack        42 of 42 items passed, 372 s
    OPEN  clocks       20 of 22 items passed, 486 s
            fail slew/func/TT: 69.521 ps (at most 60), u_observe/u_estimator/addr2[2]$_DFF_P_/CLK; 12 of 2181 pins over
            fail slew/shift/TT: 69.521 ps (at most 60), u_observe/u_estimator/addr2[2]$_DFF_P_/CLK; 12 of 2181 pins over
    PASS  macros       19 of 19 items passed, 495 s
    PASS  routing      6 of 6 items passed, 520 s
    PASS  lvs          7 of 7 items passed, 584 s
    OPEN  ir           0 of 2 items passed, 614 s
            fail drop/VDD: 2.9354 % (at most 2), 20.5 mV at u_branch3 (386.454, 77.362)
            fail drop/VSS: 2.6434 % (at most 2), 18.5 mV at u_branch2 (293.382, 77.348)
    PASS  drc          3 of 3 items passed, 1652 s
    SIGNOFF OPEN lemhi_dpd (not signed off): 26 passed; open: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +20.0 ps at SS and hold +3.1 ps at FF (+7.4 ps at SS), 39,750
cells, 159.05 mW. The run wrote the top's figures into ``runs/signoff.csv``.
The slow clock pins are the 12 registers behind one estimator leaf
(``clknet_leaf_9_clk_estimator_tap_net``, a BUFx12 behind a 50.6 ps input
slew), which the ECO's clock round split into two groups on its own
extraction and which came out of the repair round's reroute at 74.9 ps at
SS. Only a resize and a new route mend it, which the threshold stage does
not do.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make flat-timing``
     - pass: func SS setup +12.3 ps, hold +3.1 ps at FF the closest
   * - ``make clock-plan``
     - fails: top ``clk_core`` flops 377.3 to 467.4 ps at SS (limit 350 ps) and 90.1 ps apart (81.7 ps at FF, limit 80 ps); partition pins 6.3 ps apart at SS and 9.4 ps at FF, ``clk_axi`` within 22.8 ps of its partners, ``clk_dac`` 165.8 ps from the pin with 5.9 ps of skew
   * - ``make ir-top-spread``
     - pass: centre model VDD 2.936% and VSS 2.644% (signoff 2.935% and 2.643%), spread model VDD 1.676% and VSS 1.643%
   * - ``make ir-split-spread``
     - pass: partition VDD 0.348%, VSS 0.258%; VDD 2.024% and VSS 1.901% in all against 3%
   * - ``make utilization``
     - fails: top 36.5% against 52%, partition 64.3%
   * - ``make power-ratio``
     - pass: 3.48 mW against 153.44 mW at full load, 2.3%
   * - ``make slvt-share``
     - pass: partition 5.9%, top 3.5% (1,410 of 39,750)
   * - ``make scan-shift``, ``make four-state``, ``make latency``
     - pass

The top's flops spread 90.1 ps where run 013's spread 59.4 ps: the taps now
meet at their means, but the earliest and latest leaves lie 30 ps either
side. The clock plan document was written from this run.
