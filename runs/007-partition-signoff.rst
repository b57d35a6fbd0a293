Run 007: whole sign-off of the partition after the ECO
======================================================

``signoff run signoff/dpd_branch.toml --record -j 4`` on the database of
run 006 (commit 06e6b80 with the pending list of this commit), 51 minutes.
It recorded the partition's figures in ``runs/signoff.csv`` for the first
time.

::

    PASS  slack        36 of 36 items passed, 698 s
    PASS  crossings    7 of 7 items passed, 687 s
    FAIL  electrical   7 of 13 items passed, 697 s
            fail slew/func/SS: 36 pins over; worst u_tables/_11979_/B 0.3996 ns (at most 0.32), u_tables/_12089_/B 0.3993 ns (at most 0.32)
            fail slew/func/FF: 40 pins over; worst u_tables/_11979_/B 0.4373 ns (at most 0.32), u_tables/_12089_/B 0.437 ns (at most 0.32)
    PASS  equiv        5 of 5 items passed, 2304 s
    PASS  rtl          6 of 6 items passed, 2128 s
    PASS  drc          3 of 3 items passed, 3028 s
    SIGNOFF FAIL dpd_branch (not signed off): 25 passed; failed: electrical

Slack, crossings, equivalence and the RTL check now pass, with setup at
+5.0 ps and hold at +8.0 ps. What is left are the slew misses on the
``u_tables`` nets. The ECO's ``repair_design`` saw the worst of them at
328 ps, just over the limit, and fixed only the FIFO's nets, while signoff's
own extraction reads 400 ps on the same pin. The ECO stage now repairs with a
25% slew margin (14 nets buffered, against 3 before), which is run 009.

Every other check passes: bench, gatesim, coverage, mutants, grid, routing,
parasitics, corners, clocks, sdc, constrained, exceptions, power
(24.747 mW), ir, drc, lvs, size, structure, placement and lock.
