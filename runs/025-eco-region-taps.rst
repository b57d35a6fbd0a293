Run 025: the top's ECO with the region-tap step, on run 024's routed top
=======================================================================

The top's ECO and the stages after it were run again on a copy of run 024's
build folder, so that it started from run 024's routed top and its
extraction, first at c3bd9d7 (22:17 UTC) and again at fbd3dcf (23:01 UTC),
eight threads. Neither reached the end of its clock round, and neither
gives a figure of the routed top.

- Both times the clock round ran its four steps as in the trial of run 024
  (setup -96.8 ps and hold -49.1 ps before it; the estimator's taps from
  326.6 to 424.0 ps to 383.5 to 423.1 ps), and then counted every cell,
  49,038, as new, resized or moved. So every signal net, 42,538, lost its
  wires, and the incremental global route that follows ran, in the first
  attempt, for over 40 minutes at one thread without a line of output. Both attempts were
  stopped.
- At c3bd9d7 the step kept its tap means in the ECO's own variable for its
  record of the cells, which explains the first count; fbd3dcf renames it
  (7fc44e3). The second attempt, with the rename, counted every cell again.
  A stand-alone session of the same clock step on the same database and
  extraction, with the incremental global route started as in the ECO,
  counted 106 changed cells (the 17 new leaf buffers and the resized clock
  buffers). The cause of the ECO's count is not found, and the step is not
  yet usable in the flow: it runs only when ECO_REGION_TAPS is set to 1,
  which the flow does not do.

The partition's signoff run of the first attempt was stopped with it; it
would have repeated run 024's, whose partition is the same.
