Lemhi-DPD design review
=======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below gives
the failing case, its severity, the fix now in the specification (or the reason
for none) and the test or run that covers it. Findings DR-1 to DR-14 came from
the first review of the plan, DR-15 to DR-20 from a second one, and DR-21 and
DR-22 from the crossing and equivalence checks on the first layout, DR-23 to
DR-31 from a review of the plan's revision after the first full pass, and
DR-32 to DR-39 from a review of the time-indexed FIFO's specification, in
which its cases were worked by hand against the requirements. Testbench runs
are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Pattern DDDSU with a load of set 5 requested in a D slot: the U strobe
       stops the loader region too, so the load never runs and host table
       writes and accumulator reads stall in U.
     - serious
     - Each region's enable is its slot term ORed with its own work request
       (load, capture, estimation, host access); work terms are held off for
       one edge at a stopping strobe.
     - ``test=loads`` (load and host accesses requested in D, carried out in
       U); ``test=strobes`` (latency in every region)
   * - DR-2
     - Branches 0 to 2 transmit, branch 3 is disabled, a load is requested:
       all four branches' tables were rewritten under live samples.
     - serious
     - A 4-bit branch mask; a load waits until no masked branch transmits, so
       a disabled branch loads at once and an enabled one in the next uplink
       slot.
     - ``test=loads`` (outputs of the transmitting branches checked sample by
       sample)
   * - DR-3
     - A loop delay of 300 samples: pairs 724 to 1023 need observations 1024
       to 1323, which are never captured.
     - serious
     - The ``clk_orx`` side starts writing ``CAP_DELAY`` cycles after it sees
       the trigger; ``orx_sel`` is set from the trigger first.
     - ``test=capture`` (modelled loop delay of several hundred samples)
   * - DR-4
     - The trigger lands on ``clk_orx`` edge k in one capture and k+1 in the
       next, two samples apart, so a fixed lag pairs the wrong samples.
     - serious
     - A lag-search pass over nine lags around ``EST_LAG`` on the first 256
       samples, in the same nine-cycle schedule.
     - ``test=capture`` (``clk_orx`` phase moved between captures, lag search
       at each)
   * - DR-5
     - 100 samples at magnitude 8,192 in one bin sum to 6.7e9, beyond a signed
       32-bit field.
     - serious
     - Each product is rounded by 11 bits before it is added.
     - ``test=estimator`` (full-scale constant envelope into the top bin)
   * - DR-6
     - The idle request reaches ``clk_dac`` after 2 or 3 edges at random, so
       the FIFO fill random-walks over many slots.
     - serious
     - The read side drains before its gate closes and waits for 8 words after
       reopening; the upstream rate is locked to ``clk_dac``.
     - ``test=fifo``, ``test=workload`` (many slots, no underrun)
   * - DR-7
     - ``rst_dac2_n`` alone with 3 words held puts the reader a lap behind;
       ``rst_core_n`` alone replays stale samples; a converter reset in uplink
       reaches no gated flop.
     - serious
     - Each FIFO side takes the other's reset through a ``reset_sync``; the
       synchronized converter reset forces the idle gate on; see also DR-17.
     - ``test=resets_core``, ``test=resets_other``, ``test=fifo``
   * - DR-8
     - ``rst_orx_n`` alone after an odd number of captures starts an
       unrequested capture; a stopped ``clk_orx`` hangs a capture; a select
       write mid-capture switches branch.
     - serious
     - Each side takes the other's reset and realigns its flags; a time-out of
       4,096 cycles; the trigger latches the branch into a held select.
     - ``test=capture``, ``test=resets_other``
   * - DR-9
     - A strobe 600 ns into a capture pairs actuator samples with a silent PA;
       a restoring strobe 40 cycles into a load leaves an unsolved set.
     - serious
     - A stopping strobe ends a capture with code 4; a load cut by a restoring
       strobe completes with the masked outputs held at zero and a sticky bit.
     - ``test=capture``, ``test=loads``
   * - DR-10
     - The SRAMs draw 27.5 mW in the band; one feed point per 50 um bump gives
       about 3% drop at the top against its 2% share.
     - serious
     - Bumps modelled as 16 um pads feeding M9 under their whole area, denser
       M8 and M9 straps over the band.
     - signoff ``ir`` at the top (not run yet)
   * - DR-11
     - The table store's fallback placement did not fit the outline.
     - serious
     - Replaced by DR-19: the SRAMs stand upright in a full-height column.
     - the top floorplan and its run record
   * - DR-12
     - Flops of branch 0 at 145 + 140 ps and of branch 3 at 155 + 220 ps
       differ by 90 ps against the 80 ps limit.
     - minor
     - Partition flops within 60 ps of each other, the four pins within
       10 ps.
     - clock-plan figures from flat timing (not run yet)
   * - DR-13
     - "One entry of each table per cycle" implied a 96-bit bus, 3 x
       ``TABLE_DEPTH`` cycles a 32-bit one.
     - minor
     - A 32-bit bus per branch, one entry of one table per cycle.
     - ``test=loads`` (load time); port widths in the interface note
   * - DR-14
     - ``orx_data`` against the pin with a zero minimum needs each bit
       delayed by the ``clk_orx`` insertion at FF; the plan named SS alone.
     - minor
     - Hold is signed off at FF as well, and every budget holds at both
       corners.
     - signoff ``timing`` at FF in both modes (not run yet)
   * - DR-15
     - A stopping strobe at edge 0 stops a branch at edge 3, freezing about
       eight samples in its pipeline. They come out in a later slot, or reach
       the FIFO during an uplink load and can be transmitted while the radio
       receives.
     - serious
     - After its first stopped edge the branch region runs 12 more cycles with
       the ingress valid blocked, and the idle request is raised only then.
       Ingress valids are blocked whenever the branch does not transmit.
     - ``test=strobes`` (samples around every stop and restore, and a load
       that reopens branch 0 in the uplink slot), ``test=fifo`` (twelve
       downlink runs without an underrun)
   * - DR-16
     - Each FIFO restarts independently with a latency that varies by one
       ``clk_dac`` cycle, so the delay between branches changes from one
       downlink run to the next. At 100 MHz offset one sample is 37 degrees,
       and only 4 dB of the coupling is cancelled.
     - serious
     - Time-indexed FIFO: free-running sample and converter counters, a
       sample written at its count and read a programmable offset later, so
       each branch's latency is constant until the next realignment.
     - ``test=fifo`` and ``test=workload`` print
       ``branch_latency_spread_cycles``; ``test=realign``
   * - DR-17
     - A converter reset in an uplink slot clears the read pointer but not the
       write pointer, whose clock is stopped. The read side then sees 11 old
       words and sends them while the radio receives.
     - serious
     - ``status_dac_rst`` requests the branch region while the write side is
       held in reset, and the read side stays in reset until the write side's
       synchronized reset is released.
     - ``test=resets_other`` (converter resets in traffic and in an uplink
       slot)
   * - DR-18
     - A capture abandoned by a time-out keeps running on ``clk_orx``; its
       done flag arrives during the next capture and completes it with data
       from 300 cycles earlier.
     - serious
     - A trigger is refused while the ``clk_orx`` side is busy (its done flag
       differs from the trigger flag) or in reset; the done synchronizer sits
       on the ungated clock.
     - ``test=capture`` (time-out with ``clk_orx`` stopped, then refused and
       later a good capture)
   * - DR-19
     - The table SRAMs were turned 90 degrees, which a FinFET kit cannot
       build; the abstract views would pass DRC and LVS anyway.
     - serious
     - Macros only at R0, R180, MX or MY. The partitions are narrower and
       taller, and the 256x128 SRAMs stand upright at the west end.
     - the floorplan scripts; ``scripts/check_floorplan.tcl`` and
       ``scripts/flow_gate.tcl`` fail on any other orientation
   * - DR-20
     - A stopping strobe removes one loader edge while a host table write is
       under way, so the write can be lost, answered late or merged with old
       data.
     - serious
     - Four-phase request and acknowledge between the register file and
       every gated region, and the whole read-modify-write inside the loader
       region.
     - ``test=strobes`` (a strobe at 14 offsets during host accesses to the
       table store, the accumulators and the captures)
   * - DR-21
     - ``rst_orx_n`` is released. The core's view of that reset
       (``u_rst_orx_view``, two ``clk_core`` edges) ends up to 2.3 ns before
       the ``clk_orx`` side's own (``u_rst_orx``, two ``clk_orx`` edges). A
       trigger in that window is accepted while the ``clk_orx`` side is still
       in reset, against the request table of the interface note, and
       ``CAP_STATUS`` bit 9 reads 0. In RTL simulation the trigger flag's own
       synchronizer lets it through only after that side's release, so the
       capture then runs normally; with wire delay inside the reset bound it
       could complete at once with old observation data, and with
       ``clk_orx`` stopped at the release it times out instead of being
       refused.
     - serious
     - The capture control's view is now a ``reset_sync`` on ``clk_core`` of
       the ``clk_orx`` side's synchronized reset, so it is released two
       ``clk_core`` edges after that side.
     - ``test=resets_other`` (captures requested at 19 offsets around a
       receiver reset release, with ``clk_orx`` free and held; 5 offsets
       failed before the fix)
   * - DR-22
     - Synthesis merges the replicated table index registers
       (``index_current``, ``index_previous`` and ``index_neighbour``) into
       one set, which then drives all three tables through buffers. The
       table read path keeps its timing, but the replication that the
       specification gives for it is not in the netlist.
     - minor
     - Each table is its own instance of ``gain_tables`` with its own index
       register, so synthesis keeps three copies (12 index flops in the
       partition's netlist against 5 before).
     - the partition's synthesized netlist; the equivalence check
   * - DR-23
     - A core-side counter that follows the sample rate by a fixed pattern
       drifts against each ``clk_dac`` counter at any frequency offset (1 ppm
       gives one sample every 1.02 ms), and a counter of ``tvalid`` that stops
       in uplink shifts the restart by the gap length modulo 16.
     - serious
     - The core side counts every valid at the port, and the interface note
       states that the upstream keeps its valid cadence, locked to the
       converter clock, through every slot with zero data in uplink.
     - ``test=fifo``, ``test=workload`` (spread 0 over several slot and idle
       lengths and converter phases); interface note, Transmit path timing
   * - DR-24
     - ``rst_dac1_n`` alone realigns branch 1 through its own synchronizers,
       so it can come back one sample off the others, and the observed
       branch's lag search cannot see a relative step.
     - serious
     - A sticky realignment bit per branch (``FIFO_STATUS``), a neighbour
       lag-search pass on the same capture (``EST_CTRL`` mode 2) and a read
       offset per branch (``FIFO_OFFSET``, 6 to 10).
     - ``test=realign``
   * - DR-25
     - ``clk_dac1`` stops for 3.0 us with its reset high; its counter misses
       2,949 samples (5 modulo 16), and every later run restarts at the
       wrong fill.
     - serious
     - A free-running converter tick whose synchronized value stands still
       for 8 ``clk_core`` cycles is taken as a stopped clock and holds that
       FIFO as a reset would, with the realignment bit set.
     - ``test=dac_stop`` (in traffic and in an uplink slot)
   * - DR-26
     - Pins within 10 ps plus a 130 to 185 ps partition tree put partition
       flops at 315 to 380 ps, 100 ps from top flops at 280 ps.
     - minor
     - Top flops 285 to 350 ps, pins 180 to 190 ps, partition flops 310 to
       375 ps, every ``clk_core`` flop within 90 ps (specification, Clock
       budget).
     - ``make clock-plan`` at SS and FF
   * - DR-27
     - The lower table SRAM, about 330 um of route from the gate cluster, lands
       near 350 ps before its last stage at the first pass's trunk rate.
     - minor
     - Every region with leaves more than about 100 um from the cluster gets a
       double-width M6 and M7 trunk to a tap at the centre of its leaves.
     - ``make clock-plan`` per region
   * - DR-28
     - 50,868 cells at depth 32, less about 9,000 for 16 entries, gives about
       41,900, not 57,000.
     - minor
     - The RTL grew while its long paths were cut for the clock; the frozen
       RTL gives 57,362 at depth 16 (specification, Levels and units).
     - the specification's size breakdown from the synthesis of the frozen RTL
   * - DR-29
     - The utilization was read against the die, not the core less the
       partitions.
     - minor
     - 13,390 um2 over 36,681 um2 (36.5%), and the 74,600 um2 core that 52%
       would need, against the two floors of the outline (specification,
       Floorplan).
     - ``make utilization``
   * - DR-30
     - The band's SRAMs draw 18.5 mW (0.94 W/mm2), and the table store's
       9 mW sits in the west column, outside the dense mesh.
     - minor
     - Straps sized region by region, with the west column dense too.
     - signoff's ir check at the top; ``make ir-split-spread``
   * - DR-31
     - The old start rule (start when the synchronized fill reaches 8) moves
       with the synchronizer's phase, which is the drift DR-16 forbids.
     - minor
     - Only the time-indexed rule remains.
     - as DR-23
   * - DR-32
     - The cadence was bounded only on average: with the cadence taken from
       ``clk_core`` and a converter 2 ppm off, the read side gains a sample
       every 509 us and meets the overwrite after about 3.3 ms.
     - serious
     - The interface note requires the cadence locked to the converter clock,
       each valid within one ``clk_core`` cycle of its nominal time, and an
       underrun realigns the branch with its bit set.
     - the bench's stimulus, locked to each ``clk_dac``; ``test=realign``
   * - DR-33
     - A stop of the converter clock shorter than about 6 ns is not seen, and
       after ``rst_core_n`` with the upstream not yet running, R stood still
       and reported a stopped clock.
     - serious
     - Stop detection on a converter tick that only the branch's own
       converter reset clears; a short stop that slips a lap is caught by the
       lap bit as an underrun, which realigns. Shorter slips stay undetected
       and are listed.
     - ``test=dac_stop``
   * - DR-34
     - A converter clock stopped in an uplink slot: the branch clock is off,
       so a write-side reset and its synchronized copy never take effect.
     - serious
     - The FIFO hold comes from a register on the top's ungated clock and
       enters the read side's ``reset_sync`` directly; the write side needs
       no reset.
     - ``test=dac_stop`` (uplink case)
   * - DR-35
     - After ``rst_dacN_n`` the read side could leave reset 2.0 ns after
       ``status_dac_rst`` fell, while the top's B could change until 2.7 ns.
     - serious
     - The read side's reset comes from the top's hold, which falls one cycle
       after B's last update.
     - ``test=resets_other``, ``test=realign``
   * - DR-36
     - "The edge that unblocks" left B one or two below the first tag
       written after a restoring strobe, so a stale word could pass the lap
       bit.
     - serious
     - B is set at the first edge at which the ingress register takes
       samples again, and at the first at which it no longer does.
     - ``test=strobes``, ``test=fifo``
   * - DR-37
     - Runs or gaps of about 10 cycles: B changed while the read side still
       used it, so a drain ran past its end or a short run was skipped.
     - serious
     - The read side copies B at the idle change, wait goes to closed when
       the idle request is seen, and a branch's transmit state changes at
       most once in 31 cycles (strobes 32 cycles apart in the interface note,
       a host enable held 31 cycles, and with TDD on an enable set in a downlink
       slot held until the next strobe, and the TDD enable held while a
       branch that it would reverse has changed within 32 cycles).
     - ``test=strobes`` (host enable changes close together)
   * - DR-38
     - The neighbour lag pass on correlated streams peaks at the observed
       branch's own lag; after ``rst_core_n`` two pairs of branches can be a
       sample apart with no capture that relates them.
     - serious
     - The specification states that the pass needs uncorrelated streams,
       and the ring select (``0x39``) for the measurement after a core reset.
     - ``test=realign`` (independent streams); specification, Correlation
       estimator
   * - DR-39
     - Minor points of the same review: when ``FIFO_STATUS`` is set during a
       long reset, register stages missing from the read timing, skew between
       Gray bits under a one-period bound, the edges at which an offset
       applies, the read side's clock and output in the closed state, stale
       interface rows, and return from scan shift.
     - minor
     - Set in every hold cycle; P counts every stage (13); 400 ps on the Gray
       codes; the offset applies only between samples; read state ahead of
       the gate with zero output when closed; rows rewritten; resets
       required after shift.
     - ``test=realign``; ``make fifo-timing``; the crossing constraints
