Run 006: crossbar budgets and the partition ECO
===============================================

Run 005 left the routed partition 11.9 ps short of setup and 4.9 ps short of
hold, both on ``xbar_in`` to ``neighbour_2``, and 51 pins over the slew limit
on three nets with 65 to 70 loads. This run fixed the first by budget and the
second by an ECO stage on the routed database (commits ee2f490 and 06e6b80).

Cause and fix
-------------

Every miss at the port was the same register fed through an enable and a
reset gate from ``xbar_in``. The 154 ps that the destination kept held the
gates once the 5% derate applied to about 270 ps of clock, and the hold
window of 0 ps left nothing for the late derate at FF. The crossbar budget now
gives the destination 174 ps of the top's 506, and splits the hold window by
30 ps between source and destination. The source output had 61 ps of hold to
spare at FF.

The three slew nets were not seen by the repair at global route. The new ECO
stage (``flow/eco.tcl``) extracts the routed wires, reads them at SS and FF,
and runs ``repair_design`` and hold repair with a 10 ps margin: two buffers on
the three nets and 25 hold buffers on scan paths, all placed with every
unchanged cell locked.

The first ECO kept the routed wires and rerouted only the 54 nets on moved
cells. The router then reported 580,768 violations at 30% of its first pass
and 1,283,715 at 80%, so that run was stopped. The stage now destroys every
signal wire and routes again along the incremental guides, which took
48 minutes at eight threads::

    [INFO DRT-0199]   Number of violations = 8771.
    [INFO DRT-0199]   Number of violations = 685.
    [INFO DRT-0199]   Number of violations = 395.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Figures
-------

Timing from ``flow/timing.tcl`` on the final database with extracted
parasitics, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - setup WNS at SS
     - -11.9 ps (32 endpoints)
     - +5.0 ps (``xbar_out_tdata[11]``)
   * - hold at SS
     - +12.3 ps
     - +26.8 ps
   * - hold at FF
     - -4.9 ps (27 endpoints)
     - +8.0 ps
   * - ``clk_core`` from the pin at SS
     - 213.5 to 232.2 ps
     - 213.9 to 234.6 ps (spread 20.7 ps)
   * - ``clk_dac`` from the pin at SS
     - 190.8 to 197.4 ps
     - 191.6 to 197.6 ps
   * - router violations
     - 0
     - 0

The clock figures include the SDC's BUFx2 driver at the pin. The views of the
top (``build/branch/views``) were written from this database, one corner a
session, from the SDC without drivers. The whole signoff run of this database
is run 007.
