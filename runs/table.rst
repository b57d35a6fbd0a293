Run table
=========

Slack in ps at SS with 5% derates and the specification's uncertainty. Area is
standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 001
     - 052ec5b
     - dpd_branch
     - synthesis (depth 32)
     -
     -
     -
     -
     -
     - 6,023
   * - 002
     - c98dc8e
     - dpd_branch
     - detailed placement
     - -26.6
     - -439.7
     - +21.6
     -
     -
     - 7,383
   * - 002
     - c98dc8e
     - lemhi_dpd
     - detailed placement
     - -11.7
     - -29.1
     - +36.7
     -
     -
     - 3,921
   * - 005
     - b6f6167
     - dpd_branch
     - routed, extracted, SS / FF
     - -11.9
     - -265.5
     - -4.9 (FF)
     - 0
     - 0
     - 7,521
   * - 006
     - 06e6b80
     - dpd_branch
     - ECO, routed, extracted, SS / FF
     - +5.0
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 7,524
   * - 007
     - 06e6b80
     - dpd_branch
     - whole signoff of run 006
     - +5.0
     - 0
     - +8.0
     -
     - pass
     - 7,524
   * - 009
     - dc0fbac
     - dpd_branch
     - ECO with 25% slew margin, whole signoff: PASS
     - +3.2
     - 0
     - +8.9 (FF)
     - 0
     - pass
     - 7,528
   * - 008
     - dc0fbac
     - lemhi_dpd
     - global route (detailed route stopped, DRT-0255)
     - +0.02
     - 0
     - +8.9
     - 0
     - stopped
     -
   * - 010
     - 15c9f77
     - lemhi_dpd
     - global route, detailed route stalled
     - -20.6
     - -104.0
     - +8.5
     - 0
     - 84 (pass 14)
     -
   * - 011
     - 83d8c7c
     - lemhi_dpd
     - global route
     - -16.0
     - -131.2
     - +6.1
     - 0
     -
     -
   * - 011
     - 83d8c7c
     - lemhi_dpd
     - routed, extracted, SS / FF
     - -30.5
     - -137.5
     - -14.4 (FF)
     - 0
     - 0
     - 4,277
   * - 011
     - 83d8c7c
     - lemhi_dpd
     - whole signoff of run 011: FAIL
     - -30.5
     - -137.5
     - -14.4
     -
     - pass
     - 4,277
   * - 011
     - eb533ac
     - lemhi_dpd
     - ECO, routed, extracted, SS / FF
     - -16.6
     - -37.3
     - +6.6 (FF)
     - 0
     - 0
     -
   * - 012
     - 2162d66
     - lemhi_dpd
     - ECO round 1 (clock leaves, partition pins), routed, extracted
     - -23.3
     -
     - -32.5 (FF)
     -
     - 0
     -
   * - 012
     - 2162d66
     - lemhi_dpd
     - ECO round 2 (slew, setup, hold), routed, extracted
     - -25.7
     -
     - +2.8 (FF)
     -
     - 0
     -
   * - 012
     - 1b24fcb
     - lemhi_dpd
     - 112 threshold swaps (final stage and signoff lost with the build machine)
     - +10.0
     -
     - +2.8 (FF)
     -
     - 0
     -
   * - 013
     - 1b24fcb
     - dpd_branch
     - routed, ECO, extracted, SS / FF
     - +4.1
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 7,539
   * - 013
     - 1b24fcb
     - dpd_branch
     - whole signoff: PASS
     - +4.4
     - 0
     - +7.1
     -
     - pass
     - 7,539
   * - 013
     - 1b24fcb
     - lemhi_dpd
     - global route, after repair
     - -1.1
     -
     - -23.0
     - 0
     -
     -
   * - 013
     - 1b24fcb
     - lemhi_dpd
     - routed, extracted, before the ECO
     - -1.7
     -
     - -25.8
     -
     - 0
     -
   * - 013
     - 1b24fcb
     - lemhi_dpd
     - ECO (two rounds), routed, extracted, SS / FF
     - +17.4
     - 0
     - +6.9 (FF)
     -
     - 0
     - 4,315
   * - 013
     - 1b24fcb
     - lemhi_dpd
     - whole signoff: FAIL (macros, record, stale slack and clocks rows; ir open)
     - +17.4
     - 0
     - +6.9
     -
     - pass
     - 4,315
   * - 013
     - 1b24fcb
     - lemhi_dpd
     - whole signoff, recording run with the new pending list: OPEN (macros, ir)
     - +17.4
     - 0
     - +6.9
     -
     - pass
     - 4,315
   * - 014
     - 1b24fcb
     - lemhi_dpd
     - clock-tree stage trials on the release's placement (partition pins 254.6 to 264.7 ps in all three)
     -
     -
     -
     -
     -
     -
   * - 015
     - dad3f6f
     - dpd_branch
     - whole signoff: PASS
     - +4.4
     - 0
     - +7.1
     -
     - pass
     - 7,539
   * - 015
     - dad3f6f
     - lemhi_dpd
     - global route, after repair
     - -4.9
     -
     - -12.7
     - 0
     -
     -
   * - 015
     - dad3f6f
     - lemhi_dpd
     - routed, extracted, before the ECO
     - -1.1
     -
     - -20.3
     -
     - 0
     -
   * - 015
     - dad3f6f
     - lemhi_dpd
     - ECO and threshold swaps (135 nets left unrouted), whole signoff stopped before DRC: FAIL
     - +10.9
     -
     - -3.7
     -
     -
     -
   * - 016
     - 1b24fcb
     - lemhi_dpd
     - IR spread analysis and pin trim on run 013's databases (VDD 1.67%, pins 5.1 / 6.9 ps apart)
     - +16.5
     -
     - +6.9
     -
     -
     -
   * - 017
     - 4601afe
     - lemhi_dpd
     - run 015's ECO database through the mended threshold stage; whole signoff, recording run: OPEN (clocks slew, ir)
     - +20.0
     - 0
     - +3.1
     -
     - pass
     - 4,387
   * - 018
     - 4601afe
     - lemhi_dpd
     - trunk trial H on run 017's placement: global route, top flops 305.6 to 337.0 ps, pins 178.7 to 189.8 ps
     - -0.5
     -
     - +10.0
     - 0
     -
     -
   * - 019
     - 98242e8
     - lemhi_dpd
     - grid rebuilt on run 017's routing: signoff ir VDD 1.186%, VSS 1.252%
     -
     -
     -
     -
     -
     -
   * - 020
     - ce6b2ca
     - dpd_branch
     - time-indexed FIFO, routed and signed off: FAIL (slack shift, crossings, rtl, record); slack and crossings pass with the constraints of f3a2188
     - +5.7
     - 0
     - +7.7
     - 0
     - pass
     - 7,422
   * - 020
     - ce6b2ca
     - lemhi_dpd
     - time-indexed FIFO, first-pass trunk: routed with 0 violations, -135.1 ps on the first ECO extraction, stopped
     - -152.4
     - -5,402
     - +0.5
     - 0
     -
     -
   * - 021
     - 1e49638
     - lemhi_dpd
     - clock slew step on run 017's databases: clocks check passes (51.3 ps at TT)
     - +20.3
     -
     - +3.1
     -
     -
     -
   * - 023
     - 67a9a3b
     - dpd_branch
     - clean-clone make signoff: signoff extracted (DRC and LVS in error, no GDS streamed)
     - +3.3
     -
     - +7.6
     -
     -
     -
   * - 023
     - 67a9a3b
     - lemhi_dpd
     - global route (pins 184.8 to 214.4 ps, top flops 290.3 to 355.6 ps)
     - -55.6
     - -2,230.9
     - -0.9
     - 0
     - 0 (detailed route)
     -
   * - 024
     - bbc2265
     - dpd_branch
     - clean-clone make signoff: SIGNOFF PASS, 27 checks (final stage extracted)
     - +3.3
     -
     - +7.6
     -
     - 0
     -
   * - 024
     - 3dc6a20
     - lemhi_dpd
     - global route, region goals (pins 174.8 to 195.2 ps, top flops 289.8 to 364.9 ps)
     - -57.3
     - -2,172
     - +6.2
     - 0
     -
     -
   * - 024
     - 3dc6a20
     - lemhi_dpd
     - routed top, first extraction; ECO repair reached -38.2 ps on its own estimate, then stopped on DPL-0033
     - -96.8
     -
     - -49.1
     - 0
     - 0 (detailed route)
     -
   * - 025
     - fbd3dcf
     - lemhi_dpd
     - ECO with the region-tap step on run 024's routed top: -57.0 ps after the clock step (trial), every cell counted as changed, stopped
     - -57.0
     -
     - -71.9
     -
     -
     -
   * - 026
     - 25d77ed
     - lemhi_dpd
     - tree-stage trials of the far-tap launches on run 024's placement; own launch on the default rule: -156 ps at the end of the tree stage (run 024: -151.9), global route not reached
     - -156
     -
     -
     -
     -
     -
   * - 027
     - fe2ee63
     - dpd_branch
     - ``make signoff`` from a clean clone: final stage, extracted; SIGNOFF PASS, 27 checks
     - +3.3
     -
     - +7.6
     -
     - 0
     -
   * - 027
     - a293a89
     - lemhi_dpd
     - final stage, extracted (tree stage at fe2ee63: own launches for far taps); global route -54.9; SIGNOFF FAIL, 25 passed (rtl, slack, clocks, record fail)
     - -14.3
     - -82.3
     - +1.3
     - 0
     - 0
     - 4,627
   * - 028
     - 05aa992
     - lemhi_dpd
     - ECO to final stage again on run 027's routed top, split-leaf feed sized up; final stage, extracted; SIGNOFF FAIL, 25 passed, slack among them (rtl, routing, clocks, record fail)
     - +15.4
     - 0
     - +3.0
     -
     -
     -
   * - 029
     - 2810940
     - dpd_branch
     - ``make signoff`` from a clean clone: final stage, extracted; SIGNOFF PASS, 27 checks (final netlist as in runs 027 and 028)
     - +3.3
     -
     - +7.6
     -
     - 0
     -
   * - 029
     - 2810940
     - lemhi_dpd
     - ``make signoff`` from a clean clone (flat top synthesis, ungated leaf taps): final stage, extracted; global route -63.9; SIGNOFF FAIL, 23 passed, rtl, routing and port skew among them (crossings, slack, record fail; rtl, routing and clocks also on their stale pending rows)
     - -1.0
     - -6.9
     - +3.1
     -
     - 0
     - 4,130
   * - 030
     - 531b5ad
     - lemhi_dpd
     - run 029's top from its ECO stage on (wide-rule nets rerouted with the changed nets, launch registers in the threshold stage's swaps, pin trim with a tie-breaking cost); final stage, extracted; SIGNOFF FAIL, 27 passed, slack failing only on its pending row; flat timing hold -3.2 ps from the trim (trim put back in 2e7c548)
     - +4.6
     - 0
     - +3.1
     -
     - 0
     - 4,130
   * - 031
     - 98047c1
     - lemhi_dpd
     - run 030's top from its threshold stage on (trim as before 531b5ad); final stage, extracted; SIGNOFF OPEN, 28 passed, only the record open; flat timing passes
     - +4.6
     - 0
     - +3.1
     -
     - 0
     - 4,130
   * - 033
     - 3b25d52
     - dpd_branch
     - ``make signoff`` from a clean clone on a new machine: final stage, extracted, SS / FF; SIGNOFF PASS, 28 passed, and ``signoff run --release`` SIGNOFF PASS (release 1.0)
     - +3.3
     - 0
     - +7.6 (FF)
     -
     - 0
     - 7,351
   * - 033
     - 3b25d52
     - lemhi_dpd
     - ``make signoff`` from a clean clone on a new machine: final stage, extracted; global route -63.9; SIGNOFF PASS, 30 passed, and ``signoff run --release`` SIGNOFF PASS (release 1.0); own checks 14 pass, clock plan and utilization fail as listed
     - +4.6
     - 0
     - +3.1
     -
     - 0
     - 4,130
   * - 035
     - 2f55232
     - dpd_branch
     - the partition's RTL unchanged by the port mends, built once on a new machine; final stage, extracted, SS / FF; SIGNOFF PASS, 28 passed, within ``make signoff``; final netlist equal to release 1.0's
     - +11.5
     - 0
     - +7.6 (FF)
     -
     - 0
     - 7,351
   * - 035
     - 2f55232
     - lemhi_dpd
     - the port mends: ``make signoff`` over the partition built before it; global route -70.1, ECO -32.3 on its estimate and -54.7 extracted, threshold stage stopped after 16 swaps; final stage, extracted; SIGNOFF FAIL, 27 passed, failed slack, electrical, record; own checks 12 pass, flat timing, clock plan and utilization fail
     - -55.3
     - -895.9
     - -5.8 (SS)
     -
     - 0
     - 4,189
   * - 036
     - 9a03f94
     - dpd_branch
     - rebuilt from its ECO when the ECO script changed; final netlist equal to release 1.0's; SIGNOFF PASS, 27 passed, within ``make signoff``
     - +3.3
     - 0
     - +7.6 (FF)
     -
     - 0
     - 7,351
   * - 036
     - 9a03f94
     - lemhi_dpd
     - laid out again from the floorplan with the channels blocked: global route +0.2, ECO +12.0 extracted, threshold stage +20.8; final stage, extracted; SIGNOFF PASS, 29 passed, the record judged, within ``make signoff``; own checks 14 pass, clock plan and utilization fail as listed
     - +20.8
     - 0
     - +3.6
     - 0
     - 0
     - 4,066
