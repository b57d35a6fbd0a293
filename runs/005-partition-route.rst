Run 005: the partition routed, and its first whole sign-off run
===============================================================

The partition went from the placement of run 002 through the clock trees,
global and detailed routing, fill and GDS (``make branch-final``, eight
threads), with the stage scripts of commit b6f6167. The
placement databases came from run 002 (commit c98dc8e); the later
``global_connect`` at the end of the placement stages was not rerun, and the
routed database passes signoff's ``grid`` check without it because the clock
tree stage connects every supply pin.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - clock trees
     - 9 min 51 s
     - -41
     -
     -
     - 163 clock buffers, no dummy loads
   * - global route and repair
     - 30 min 24 s
     - -19.6
     -
     -
     - no overflow, 30% usage (M3 55%); 3,588 cells moved to SLVT (5.6%)
   * - detailed route
     - 53 min 32 s
     -
     -
     -
     - violations 8,533, 731, 453, 13, 3, 0
   * - final at SS (extracted)
     - 3 min
     - -11.9
     - -265.5
     - +12.3
     - 32 endpoints miss setup
   * - final at FF (extracted)
     -
     - met
     -
     - -4.9 (TNS -77.5)
     - 27 endpoints miss hold

Clock trees, counted from the partition pin at SS with extracted parasitics:
``clk_core`` 164 to 183 ps without a port driver (214 to 232 ps behind the
SDC's BUFx2), spread 18.7 ps; ``clk_dac`` 145 to 151 ps (191 to 197 ps behind
the driver), spread 6.0 ps. Both meet the specification's windows (150 to
210 ps and 60 ps for ``clk_core``, at most 300 ps and 60 ps for ``clk_dac``)
as the top will drive the pin.

Every failing endpoint, setup at SS and hold at FF, is a ``neighbour_2``
register fed from ``xbar_in``. The 154 ps that the partition keeps for that
port is too narrow once the 5% derate applies to about 270 ps of clock, and
repair could not fix hold there without breaking setup. Register-to-register
slack is +10.6 ps (setup, SS) and +6.1 ps (hold, FF). The next run moves the
``neighbour_2`` registers to the pins with a buffer at each, or gives the
port more of the crossbar budget, and fixes the rest by ECO on the routed
database.

Whole ``signoff run signoff/dpd_branch.toml`` on this database, the first
(25 minutes, with the bench run through the top):

- pass (21): lock, design, bench, coverage, mutants, gatesim, size,
  structure, placement, grid, routing, parasitics, corners, clocks, sdc,
  constrained, exceptions, power (24.742 mW on the workload), ir, drc (no
  rule beyond those stock blocks break, on 36 of 144 windows) and lvs (metal
  traced to the cells' pins; the kit has no LVS deck);
- N/A: antenna (no rules in the kit), macros, frozen, rebuilt, levels, goals,
  faults;
- fail: slack (the two misses above), electrical (51 pins over the 320 ps
  slew limit at SS, worst 383 ps on one BUFx24 net in ``u_tables`` with 70
  loads), crossings (no ``[[crossing]]`` entries yet), equiv and rtl (scan is
  not yet listed under ``[[inserted]]``, so every scan flop and ``scan_out``
  differ; 12 index-copy registers of the RTL have no partner), and record
  (``runs/signoff.csv`` has no row yet: the run was not made with
  ``--record``).

::

    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.011874 ns (at least 0), xbar_in_tvalid to neighbour_2[16]$_SDFFCE_PN0P_/D; 32 of 7567 endpoints miss
            fail hold/func/FF: -0.004855 ns (at least 0), xbar_in_tdata[30] to neighbour_2[30]$_SDFFCE_PN0P_/D; 27 of 7554 endpoints miss
    SIGNOFF FAIL dpd_branch (not signed off): 21 passed; failed: equiv, rtl, crossings, slack, electrical, record
