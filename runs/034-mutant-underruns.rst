Run 034: answers to run 033's two new mutant survivors
======================================================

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
next-state term of ``u_branch1``'s FIFO).

The FIFO survivor
-----------------

With the term inverted, a FIFO that drains into idle goes from its closed
state back to waiting on every cycle of the idle, so ``read_open``, the
enable of the branch's ``clk_dac`` idle gate, stays high through the whole
idle; when the idle ends the read side is already waiting and streams as
before. Nothing reaches a port (the gated output holds 0 either way), so
signoff's bench, which sees only ports, cannot catch it; only power shows
it.

The RTL-only FIFO monitor (``make fifo-timing``), bound into every
``dac_fifo``, now also checks the gate: on the ungated ``clk_dac``, while the
idle request is known and the read side is out of reset, ``read_open`` must
fall within 32 converter cycles (twice the FIFO's depth) and stay low, and
on the workload each FIFO's gate must close at least once. On the RTL it
passes: 24 closures in each FIFO in the fifo run and 2 on the workload, the
word timing unchanged (least 4.06 and 5.14 cycles in the fifo run, 6.09
and 7.71 on the workload). ``make fifo-gate-fault`` applies that term's
inversion to all four FIFOs (``tests/cases/open_idle_gate.patch``) and the
monitor fails on it: "idle gate still open 32 converter cycles into idle"
in both runs.

The changes are to the bench and the monitor alone; the design, its
netlists and its layout are release 1.0's. Coverage and gate-level
simulation, which also run the bench, were not run again with it.
