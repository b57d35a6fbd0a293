Run 009: the partition ECO with a 25% slew margin
=================================================

Run 007 left 36 pins over the 320 ps slew limit at SS on the ``u_tables``
nets. The flow's extraction read the worst of them at 328 ps and signoff's
at 400 ps, so the ECO's 10% margin repaired only the FIFO's nets. The ECO
stage (``flow/eco.tcl``, commit dc0fbac) now repairs slew with a 25% margin.
It ran from the routed database of run 005 again, at six threads, with
everything else unchanged.

::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
    [INFO RSZ-0046] Found 25 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    ECO: 39 new or resized cells
    [INFO DRT-0199]   Number of violations = 0.

The reroute took 62 minutes. Timing from ``flow/timing.tcl`` on the final
database, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - run 009
   * - setup WNS at SS
     - +5.0 ps
     - +3.2 ps (``xbar_out_tdata[11]``)
   * - hold at SS
     - +26.8 ps
     - +27.0 ps
   * - hold at FF
     - +8.0 ps
     - +8.9 ps
   * - ``clk_core`` from the pin at SS
     - 213.9 to 234.6 ps
     - 213.2 to 232.1 ps
   * - slew repair
     - 2 buffers on 3 nets
     - 14 buffers on 14 nets

The views of the top were written again from this database. The whole
signoff run on it, with ``--record`` at four threads, took 49 minutes::

    PASS  electrical   13 of 13 items passed, 1014 s
    PASS  slack        36 of 36 items passed, 1021 s
    PASS  crossings    7 of 7 items passed, 340 s
    PASS  equiv        5 of 5 items passed, 422 s
    PASS  gatesim      20 of 20 items passed, 2825 s
    PASS  drc          3 of 3 items passed, 2894 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd_branch: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The partition is signed off on this database. Its figures stand in
``runs/signoff.csv``.
