Run 035: the port mends laid out, the top not closed
=====================================================

The RTL of the three port defects (``clock_regions``, ``axi_lite_slave`` and
the top's reset synchronizers, commits e1287bd and 0bded3e) was laid out on
a new machine at ``NUM_CORES=8``. The partition's RTL is unchanged, and its
synthesis now reads only the partition's own modules (18eec7d), so the
partition was built once from the committed sources (17:05 to 18:19 UTC,
``make branch-final branch-views``) and the top synthesised and placed
against its placed views. ``make signoff`` then ran in a clean clone of
d1f2270 over that build folder from 18:24 UTC, which left the partition as
built and laid out the top from its clock tree stage on. Its clone moved to
2f55232 at 19:15, before the signoff runs read the bench; the commits in
between change only the testbench and documents, none of the layout's
inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``dpd_branch``
     - SIGNOFF PASS dpd_branch: 28 passed, the record judged (26 of 26);
       final netlist identical to release 1.0's (md5 bd9979bf), setup
       +3.3 ps, hold +7.6 ps
   * - ``lemhi_dpd``
     - SIGNOFF FAIL lemhi_dpd: 27 passed; failed: slack, electrical,
       record. Passed among the rest: crossings (13 of 13, the AXI side's
       view of the core reset listed), structure, equivalence, rtl (143 of
       9,621 compare points on random cycles), bench, coverage (98.3% of
       lines, 98.1% of branches), mutants (26 of 30, 19 of 20), gate
       simulation, DRC, LVS, IR (VDD 1.066%, VSS 0.963%), power 154 mW

The top's layout does not close. Global route left setup at -70.10 ps
(release 1.0: -63.91), the ECO's repair round reached -32.27 ps on its own
estimate and -54.73 ps after its reroute and extraction (release 1.0: +0.5
and -52.92), and the threshold stage then stopped after 16 setup swaps::

    ECO vt: max endpoint u_observe.u_estimator.u_conj_mult.re_re_high[20]$_DFF_P_/D at -55.3 ps has no cell left to swap
    ECO vt: min endpoint u_observe.u_estimator.abs_q[9]$_DFF_P_/SI at -5.8 ps has no cell left to swap

Release 1.0's threshold stage made 217 swaps from -52.92 ps to +4.64 ps.
Here the repair round had already turned 909 cells to SLVT (``RSZ-0051
Resized 950 instances: 41 up, 909 VT``), so the worst path had no LVT cell
left. The final extraction reads setup -55.3 ps (TNS -895.9 ps) and hold
-5.8 ps at SS (a scan input, ``abs_q[9]/SI``), hold +0.9 ps at FF.

The clock tree is the likely cause. The estimator's regional taps came out
late at the tree stage: the threshold stage's clock trim read taps
``clk_estimator4`` and ``clk_estimator6`` at 401.8 and 406.5 ps at SS before
its trim and 377.1 and 386.8 ps after, against 324 to 338 ps for the other
taps, and the top's ``clk_core`` flops span 293.7 to 363.0 ps against the
285 to 350 ps budget. The failing endpoint lies in the estimator's conjugate
multiply, the path that release 1.0 closed with 4.6 ps to spare, so a
skew of this size between the estimator's taps decides it. The tree
stage's own lines point at the placement: the estimator's fourth tap sits
in the partition row, at y = 72 um, with its farthest leaf 262 um from the
gate, so some of the estimator's registers were placed down a channel
between partitions::

    Tap estimator4: own launch, 170 um
    Tap estimator4   85 leaves, at 335.9 72.0 um, farthest leaf 262 um from the gate
    Tap estimator6  264 leaves, at 362.1 162.9 um, farthest leaf 195 um from the gate

A query of the final database confirms it: of the estimator's 1,002
registers, 104 lie below the band (y < 150 um), most of them the conjugate
multiply's product registers in the channel between ``u_branch2`` and
``u_branch3`` (``u_conj_mult.im_im_high[10]`` to ``[17]`` at x = 338 to
342 um, y = 59 to 66 um). The placer took the multiply down that channel,
and its tap then lies about 100 um from the rest of the estimator. Release
1.0's database and tree stage log were lost with its machine, so the two
placements cannot be compared. The next layout should keep the
estimator's cells out of the channels and be judged at placement and at
the tree stage before it is routed.

Own checks
----------

``make signoff`` ended after 11,021 s with 12 of 16 steps passed. Scan
shift (11 chains, 4,036 shifts), power ratio (uplink 11.1%, 16.20 of
145.42 mW at TT, an estimate), SLVT share (partition 4.5%, top 8.7%),
four-state, latency (3 cycles from every strobe to every region, 2 cycles
for every crossbar pair), hand-off, hand-off comparison, the IR spread
analysis (top VDD 1.030%, VSS 0.909%) and the IR split (1.324% and 1.205%
in all) pass. Four fail:

- the top's signoff run (above);
- flat timing: func SS setup -55.3 ps, hold -5.8 ps at SS and -1.2 ps at
  TT in both modes, on the top's own paths;
- clock plan: partition pins 189.9 to 202.1 ps at SS (12.1 ps apart) and
  15.6 ps apart at FF against 10 ps, top flops up to 363.0 ps against
  350 ps;
- utilization: 35.9% against 52% (``utilization-top``).

The record check failed on three figures: setup slack (-55.3 ps against
the recorded +4.64 ps), wire length (395,130 um against 373,650 um) and
the excepted endpoints (1,952 against 1,940). The figures were not
recorded, since the run does not pass.

Mend checks on the RTL
----------------------

Each new bench test failed on the RTL before the mend and passes after it
(seed 1, signoff's bench):

.. list-table::
   :header-rows: 1

   * - test (run)
     - first failure before the mend
   * - ``xbar_stop`` (``datapath+xbar_stop``)
     - ``dac2 sent 7fff3645 in converter cycle 14858, expected 7fff57cb``
   * - ``capture_stop`` (``capture+capture_stop``)
     - ``CAP_ACT[62] repeats CAP_ACT[61]`` (run alone); ``dac3 sent df6a8525``
       in the joint run
   * - ``enable_strobe`` (``strobes+enable_strobe``)
     - ``dac1 sent 80008000 ..., expected 87168000`` (6,494 errors), and
       ``branch 0 took a sample 28 cycles after the stopping strobe, TDD
       disabled too early``
   * - ``axi_core_reset`` (``resets_core+axi_core_reset``)
     - ``AXI ready still high after rst_core_n fell`` (54 errors), with
       ``write taken during the core reset`` and ``bvalid fell during the
       core reset with bready low``

signoff caps the bench at 12 runs, so each new test runs after a full reset
inside one of the existing runs. Seeds 2 to 5 pass with the mend, and seeds
2 and 3 fail without it. xbar_stop was also run at ``TABLE_DEPTH`` 32 in a
scratch copy, since the bench cannot override the parameter: it fails
before the mend and passes after it, seeds 1 to 3.

Mutants on the RTL after the mend (``--only mutants``, 2f55232): 26 of 30
and 19 of 20. The new survivor ``axi_lite_slave.sv:165`` (the write data
register loads in every state but ACCEPT_WRITE) shows at no port. The
register file takes the data at the clk_core edge half a clk_axi period
after the request rises, before the mutated register changes, and it can
take it later only while a memory access is still open, which never
overlaps a new request. A bench whose AXI master drives new address, data
and strobes whenever VALID is low does not catch it either.

Open after this run
-------------------

- The top's setup (-55.3 ps) and hold (-5.8 ps at SS): the estimator's
  taps at the tree stage come first.
- The hand-off set, clock plan document, integration tables, layout
  picture and README figures still describe release 1.0 (run 033).
