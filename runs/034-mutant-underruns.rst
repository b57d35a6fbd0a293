Run 034: the host run's slip order against the UNDERRUNS survivor
=================================================================

Run 033's mutants check at the top left ``lemhi_regs.sv:441`` alive: the
mutant makes an ``UNDERRUNS`` counter take its next count from the counter
of the branch two away. The host run slipped the branches in the order 0,
2, 1, 3: the mutated counter only ever counted while that other counter
held the same count, so it read right.

The host run now slips branches 0 and 1 twice before branches 2 and 3
slip once (0, 0, 2, 1, 1, 3, then 2 as before), so every counter counts at
least once while the counter two away holds another count. On the working
tree of c2080d4 with that bench change, at four jobs on 2026-12-24:

- ``signoff run signoff/lemhi_dpd.toml --only design,bench``: bench 21 of
  21 items pass (60 s); the host run's slips counted 2, 1, 2, 3 and 4
  underruns;
- ``signoff run signoff/lemhi_dpd.toml --only mutants``: PASS, 27 of 30
  over all modules (mutant 28 now caught by ``test=host``) and 19 of 20 in
  control (388 s).

Survivors left: ``estimator.sv:101``, ``xbar_select.sv:15`` and
``lemhi_observe.sv:228`` (answered in run 003's record) and, in control,
``dac_fifo.sv:150`` (``idle_known`` inverted in the closed state's
next-state term of ``u_branch1``'s FIFO), not yet analysed.

The change is to the bench alone; the design, its netlists and its layout
are release 1.0's. Coverage and gate-level simulation, which also run the
bench, were not run again with it.
