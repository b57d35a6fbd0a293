Run 011: the top built again with the observation pins in the band
==================================================================

The top was built again from its floorplan (commit 83d8c7c), with the
observation pins (``orx_data``, ``orx_sel``, ``clk_orx``, ``rst_orx_n``)
kept on the band's stretch of the east edge, 154.6 to 200.8 um, instead of
beside the east partition, where run 010's detailed route stalled. The
partition's views are those of the routed partition of run 009, written one
corner a session. Eight threads up to global route, eleven for detailed
route.

Placement
---------

Detailed placement, ideal clocks, placement parasitics: setup -14.8 ps at
SS (flow log; the stage report reads -11.7 ps), hold +36.7 ps.

Clock trees
-----------

Two faults came up and were mended in the clock-tree stage:

- A placement buffer sat on one link of the ``clk_core`` chain, so the chain
  walk of the scan restitch stopped after 851 of its 1,964 flops and the
  stage stopped on its own check (no single path to ``scan_out[8]``). The
  walk now follows buffers on a link, and buffers that drive nothing after
  the restitch are removed (2 on chain 8, 7 on chain 10).
- Run 010's estimator tree spread its 38 leaves from 432 to 486 ps at
  global route. The tree builder ends its H-tree at 15 clusters a branch and
  drives them from one buffer, and the far leaves come late. The stage now
  brings each tap's leaves toward its latest leaf. A first trial, which
  chased the latest leaf with whole BUFx2 delays, overshot it and raised the
  estimator's tree by 110 ps in eight rounds with no gain in spread; the
  version kept fixes each tap's target at its first measure and adds only
  the buffers that cannot overshoot it (21 buffers). It narrowed the
  estimator's leaf means to 315.8 to 354.2 ps (target 347.8 ps) before the
  taps were aligned, from about 50 ps of spread to 38: a BUFx2 step of 20 to
  40 ps is too coarse to do more.

::

    Partition pin branch0   260.1 ps
    Partition pin branch1   259.2 ps
    Partition pin branch2   259.2 ps
    Partition pin branch3   257.2 ps
    Partition insertion 159.8 to 187.5 ps, flop target 432.6 ps
    Tap clk_core     444 registers  min  430.7  max  446.3  mean  440.4 ps
    Tap capture      201 registers  min  439.0  max  464.4  mean  450.0 ps
    Tap estimator   1002 registers  min  420.8  max  459.5  mean  435.4 ps
    Tap loader       209 registers  min  434.1  max  455.6  mean  445.8 ps
    Tap axi           97 registers  min  427.3  max  435.4  mean  431.8 ps
    Tap orx           96 registers  min  284.6  max  334.0  mean  310.2 ps
    339 delay buffers in the trunks

The partition pins lie within 2.9 ps of each other. After the stage's repair:
setup -10.4 ps, hold -4.4 ps (both corners loaded).

Global route
------------

No overflow. Before repair setup -77.4 ps and hold -20.4 ps; after repair
setup -16.0 ps on 9 endpoints in the estimator (worst
``abs_i[4]`` to ``bin[3]``, whose launching leaf sits 70 ps after the
capturing one on global-route parasitics), hold +6.1 ps. The new slew repair
after the hold buffers found 104 pins over the limit with its 25% margin and
mended them with 47 buffers; the stage report lists no slew violation (run
010: 13 pins over 320 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - detailed placement (ideal clocks)
     - -14.8
     - -130.3
     - +36.7
     -
   * - clock trees, after repair
     - -10.4
     - -53.9
     - -4.4
     -
   * - global route, before repair
     - -77.4
     - -3959.2
     - -20.4
     - 0
   * - global route, after repair
     - -16.0
     - -131.2
     - +6.1
     - 0

Detailed route
--------------

With the observation pins in the band the router needed no special corner:
no violation after seven passes, in 51 minutes at eleven threads (run 010:
84 left after 14 passes and 75 minutes)::

    [INFO DRT-0199]   Number of violations = 8294.
    [INFO DRT-0199]   Number of violations = 1200.
    [INFO DRT-0199]   Number of violations = 726.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Fill, the DEF, netlist, SPEF and GDS followed (``make top-final``, from the
routed database; the top's ECO stage is not yet in that chain).

Extracted timing
----------------

Unlike the partition, the top came out worse after detailed route than at
global route:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - SS
     - -30.5
     - -137.5
     - -3.6
     - -7.3
   * - FF
     - +201.6
     - 0
     - -14.4
     - -157.1

Setup misses in the estimator's conjugate multiplier, whose launching leaf
arrives 44 ps after the capturing one (429.2 against 385.0 ps). Hold misses
at the SRAM pins at FF, whose clock trunks end up to 40 ps after their
flops. The slew report lists 17 pins over 320 ps, worst 390 ps on the
placement buffers that carry the table write data to ``u_branch3``: global
route estimated them within the 25% margin, the extraction did not.

Whole signoff run
-----------------

``signoff run signoff/lemhi_dpd.toml --record -j 8`` on the routed top, both
modes in one run::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 17 pins over; worst place13883/Y 0.3901 ns (at most 0.32)
    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.030526 ns (at least 0) ... 14 of 6054 endpoints miss
            fail hold/func/FF: -0.014433 ns (at least 0) ... 56 of 6035 endpoints miss
    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 92.91 ps (at most 60), u_observe/u_capture_orx/obs_wdata[0]$_DFF_P_/CLK; 42 of 2181 pins over
    FAIL  sdc          26 of 28 items passed
            fail input_delay/shift: orx_data[0], orx_data[10], orx_data[11] and 61 more: [-0.2681, 0.8519] ns against the mean clock arrival at SS
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.9317 % (at most 2), 20.5 mV at u_branch3 (386.454, 77.362)
            fail drop/VSS: 2.64 % (at most 2), 18.5 mV at u_branch2 (293.382, 77.348)

Lock, size, design, bench, equivalence, coverage, placement, crossings,
parasitics, grid, corners, gatesim, power, routing, constrained, exceptions,
macros, LVS, mutants, the RTL comparison and DRC (72 minutes, the length of the whole run)
pass::

    PASS  drc          3 of 3 items passed, 4314 s
    SIGNOFF FAIL lemhi_dpd (not signed off): 23 passed; failed: structure, ir, clocks, electrical, sdc; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Two of the failures were faults of the configuration, mended after the run:

- The host port ignores address bits 1:0 (interface note, Host registers);
  they now stand under ``[[allow]]`` as unread inputs, and
  ``signoff run --only structure`` passes (7 of 7 items).
- The shift-mode budgets of the observation and converter ports lacked the
  functional mode's ``against = "pin"``; with it ``signoff run --only sdc``
  passes (28 of 28 items).

The others stand in ``signoff/pending``: slack, electrical, clock slew (two
``clk_orx`` repair buffers that the tree builder put on long clock wires,
driving 13 and 9 capture flops at 89 to 93 ps, and one capture leaf of 30
flops at up to 68 ps) and IR drop.

Own checks on the routed top
----------------------------

- ``make scan-shift``: all eleven chains pass on the final netlists.
- ``make flat-timing``: fails in every mode and corner on the top's own
  paths (the same setup and hold misses); every path across the partition
  boundary meets, crossbar setup +83.9 ps at SS the closest.
- ``make clock-plan``: the partition pins at 241.2 to 266.7 ps at SS once
  extracted, 25.5 ps apart, against the 2.9 ps of the placement estimates on
  which the trunk balanced them; top flops 381.7 to 449.7 ps; ``clk_axi``
  within 14.1 ps of its ``clk_core`` partners; partition trees 18.9 ps of
  spread; ``clk_dac`` 166.0 ps from the pin with 6.7 ps of skew.
- ``make slvt-share``: 3.6% (1,364 of 38,396 cells). ``make utilization``:
  36.2%.
- ``make power-ratio``: uplink 3.39 mW against 152.90 mW at full load, 2.2%
  (limit 15%), now on both routed levels (an estimate at TT with typical-only
  SRAM views).
- ``make ir-split``: the top's drop over its 2% share, VDD 3.20% and VSS
  2.87% in all against 3%.

ECO
---

The top's ECO stage (extraction, slew repair with a 25% margin, setup and
hold repair, reroute) mended setup to +1.7 ps and hold to +10.0 ps on its
own extraction with 26 slew buffers and 436 hold buffers, but its reroute
stopped in the incremental global route (GRT-0232, congestion), since it
routed all 40,189 nets again there. At the top it now gives new guides to the
changed nets only and reroutes every net along the guides (commit fe00c36): no router
violation after seven passes (8,826 after the first), 39,660 nets routed
again, and the final stage now reads the ECO database (commit eb533ac).

.. list-table::
   :header-rows: 1

   * - routed top, extracted
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
     - pins over 320 ps
   * - before the ECO
     - -30.5
     - -137.5
     - -14.4
     - 17
   * - after the ECO
     - -16.6
     - -37.3
     - +6.6
     - 0

Setup still misses on the same estimator paths: the repair's 1.7 ps of margin
on its own extraction did not survive the reroute, and the launching leaf
still arrives 45 ps after the capturing one (430.1 against 385.3 ps). The
cure lies in the estimator's tree, not in the data path.

``signoff run --only slack,electrical,clocks`` and ``--only lock,sdc`` on the
ECO database (with the shift SDC of commit eb533ac)::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.016597 ns (at least 0) ... 7 of 6054 endpoints miss
    OPEN  clocks       20 of 22 items passed
            fail slew/func/TT: 102.77 ps (at most 60), u_observe/u_capture_orx/obs_wdata[2]$_DFF_P_/CLK; 47 of 2181 pins over
    PASS  sdc          28 of 28 items passed

Electrical passes (its pending row went), and hold passes in every mode and
corner. The clock slew grew a little with the reroute. Scan shift passes
on the ECO's netlist (all eleven chains); flat timing, the clock plan, IR
drop and power were not run again on it, and no whole signoff run has
judged it.
