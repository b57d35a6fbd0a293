Lemhi-DPD specification
=======================

Lemhi-DPD predistorts the four transmit streams of one four-channel PA module
of a 64T64R radio. Each stream passes through its own branch, which multiplies
the current sample, the previous sample and one coupled neighbour sample by
complex gains looked up by the branch's own magnitude, and sums the three
products. The top holds the neighbour crossbar, the captures and the
correlation estimator from which the host solves new gain tables, the table
store and loader, the AXI4-Lite port and the TDD slot controller that stops the
clock regions in uplink slots. The chip has sixteen copies of the block.

The block is built in ASAP7 and signed off at SS (0.63 V, 100 C) for setup and
hold and at FF for hold. Ports and registers are given in the interface note;
this note gives the behaviour behind them and the budgets.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells (synthesized, placed)
     - contents
   * - partition
     - ``dpd_branch``
     - 4 (``u_branch0`` to ``u_branch3``)
     - 57,000, 65,000
     - ingress and crossbar registers, magnitude, three gain tables, three
       complex multipliers, combiner, clock-crossing FIFO, converter output,
       ``clk_dac`` idle gate
   * - top
     - ``lemhi_dpd``
     - 1
     - 29,000, 40,000
     - sample ingress, crossbar, clock regions, TDD slot controller, AXI4-Lite
       slave and register file, table store and loader, actuator and
       observation captures, correlation estimator

The block holds about 300,000 placed cells in all. The requirements estimated
26,000 a partition, 17,000 at the top and about 121,000 in all. Those were
estimates, and the plan is corrected to the synthesized and placed counts of
the frozen RTL at ``TABLE_DEPTH`` 16. Nothing is added or removed to move a
count. The synthesis of the frozen RTL (commit 5ec912e, runs 013 to 017)
breaks down as follows:

=====================================  ===========  ===========================================
unit                                   cells        note
=====================================  ===========  ===========================================
three complex multipliers              40,714       byte-wide partial products over three stages
gain tables                            8,816        three flip-flop arrays of 16 words of 32 bits
clock-crossing FIFO                    3,136        pointer FIFO before DR-16
combiner                               2,232        sum, rounding, saturation
table index                            726
ingress, crossbar registers, rest      1,738
partition                              57,362
estimator with its conjugate multiply  19,093       nine-term read-modify-write, lag passes
captures and their control             3,067        actuator, observation read and write sides
table loader                           2,321
register file and AXI slave            2,279
ingress, crossbar selects, regions     2,327
rest of the top                        292
top                                    29,379
=====================================  ===========  ===========================================

Placement adds the scan flops' size, the clock trees, hold buffers and, at the
top, a buffer beside every partition input (428), which gives about 64,600
and 39,750 routed cells (runs 015 and 017). The locked ``cells`` setting of
the specification is the setting of sign-off's size check (synthesized cells
at most 1.5 times it), not the planned size.

The sizing parameter is ``TABLE_DEPTH`` (16 to 32) in ``lemhi_pkg``, set to 16.
Each 8 entries move the partition by about 4,500 cells. The first synthesis at
32 gave 50,868 partition cells, and 16 is the depth that comes nearest the
requirements' estimate. The RTL then grew while its long paths were cut for
the clock. The top instantiates the partition without a parameter override.
SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``sram_*``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Branch datapath
---------------

Samples arrive at 983.04 Msps on ``clk_core`` (1.125 GHz), valid-qualified, so
about 87% of cycles carry one. There is no back-pressure. The four ``tvalid``
inputs come from one upsampler and are normally high in the same cycles. When
they are not, each branch still processes its own samples, and a coupled
sample whose source is not valid in that cycle counts as zero.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - top ingress register (valid blocked unless the branch transmits)
   * - 1
     - partition input register, exported on ``xbar_out``
   * - 2
     - coupled sample from ``xbar_in``, absolute values
   * - 3
     - magnitude, table index registers (one copy per table)
   * - 4
     - table reads into the gain registers, previous valid sample aligned
   * - 5 to 7
     - three complex multiplies: partial products, product sums, complex sums
   * - 8
     - sum of the three products and rounding constant
   * - 9
     - shift, saturation, mute, FIFO write and ``act_*``

The arithmetic and the index function are given in the interface note. The
tables are flip-flop arrays of ``TABLE_DEPTH`` words with one write port from
the loader. Each multiply splits one operand into a signed high byte and an
unsigned low byte, so the first stage forms two 16 x 8 products and the second
adds them. A register stage is enabled only by the valid of the stage before
it.

Time-indexed FIFO. The FIFO holds 16 words of 32 bits, each with a lap bit,
and is indexed by time rather than by pointers, so that a branch's latency
from its ``txN_tdata`` port to ``dacN_tdata`` is the same in every downlink
run until the next realignment of that FIFO (DR-16). Three counters keep
running through every slot and every idle period:

.. list-table::
   :header-rows: 1

   * - counter
     - clock
     - counts
     - reset by
   * - sample count S (6 bits, per branch, in the top)
     - ungated ``clk_core``
     - every ``txN_tvalid`` at the port, whether or not the branch transmits
     - ``rst_core_n``
   * - converter count R (6 bits, in the partition)
     - ``clk_dac`` ahead of the idle gate
     - every converter cycle
     - loaded at every realignment (below)
   * - converter tick C (2 bits, Gray, in the partition)
     - ``clk_dac`` ahead of the idle gate
     - every converter cycle
     - the branch's own converter reset only

The upstream keeps its valid cadence through every slot and sends zero data
in uplink slots. Its rate is locked to the branch's converter clock, so S
advances by exactly one sample per converter cycle over time, and the n-th
valid comes within one ``clk_core`` cycle of its nominal time. The four
converter clocks have one frequency and unrelated phases. The interface note
states these rules.

Each sample carries a 5-bit tag from the ingress register to the FIFO write,
tag = S + d, with d = offset - 8 and offset the branch's field of
``FIFO_OFFSET`` (6 to 10, 8 after reset). The write side stores the sample at
word tag[3:0] with lap bit tag[4]. The read side reads word R[3:0] in every
converter cycle and sends it with ``dac_tvalid`` high when it is streaming or
draining and the lap bit equals R[4]. A lap bit that differs means the word
was not written in time or was overwritten: ``dac_tvalid`` is low in that
cycle, ``status_underrun`` toggles, and the top realigns the branch (below).
The lap bit only tells a word from the one 16 tags earlier, so it detects a
slip of the counters, not every stale word; the boundary count keeps old words
out at the start of a run.

FIFO hold. The top drives one hold per branch from a register on the ungated
clock. It is asserted while ``rst_core_n``'s synchronized reset is asserted,
while the branch's converter reset is seen (``status_dac_rst`` synchronized in
the top), while the branch's converter clock is seen stopped, and for 4 cycles
after each ``status_underrun`` toggle. The read side takes the hold through a
``reset_sync`` on its ungated ``clk_dac`` (asserted at once, released after
two converter edges) and is in reset while either the hold or its own
converter reset is asserted. The write side needs no reset, because the
boundary count (below) keeps every word written before a realignment from
being sent. In every cycle of the hold the branch's ``FIFO_STATUS`` bit is
set, so a host that clears it during a long hold still sees the realignment.

Alignment. S crosses into the branch's ``clk_dac`` in Gray code. While the
read side is in reset it loads R = S_sync - P in every cycle, and R runs free
after the last reset cycle, so the counters are aligned once after the hold
and the converter reset have both ended. P is fixed so that a word is read
about offset converter cycles after its write (Read timing, below). The
synchronizer can take S at either of two ``clk_dac`` edges, and the sample
that aligns the counters can sit anywhere in about 2.75 converter cycles, so
a realignment can move the branch by up to two samples against the others.
The two samples either way of ``FIFO_OFFSET`` cover that.

Boundary count. The top holds a 6-bit boundary B for each branch, on the
ungated clock, and sends it to the partition as a held value:

- at the first edge at which the branch's ingress register no longer takes
  samples (the branch stops transmitting), B = S + d, the tag of the first
  sample not written
- at the first edge at which the ingress register takes samples again (edge
  3 after a restoring strobe, edge 2 when a load or a flush keeps the region
  clock running, or the edge after a host enable when the region clock
  runs), B = S + d, the tag of the first sample of the run
- in every cycle of the hold, B = S + d

The idle request changes one cycle after B, in both directions, and the hold
falls one cycle after B's last update, so B is stable whenever the read side
samples it. The read side copies B into its own register when it sees the
idle request change and in its last reset cycle, and compares the signed
6-bit difference R - B_copy with zero:

.. list-table::
   :header-rows: 1

   * - read state
     - ``dac_tvalid``
     - next
   * - wait (gate open)
     - low
     - stream once R - B_copy >= 0; closed when the idle request is seen
   * - stream
     - high, unless the lap bit differs
     - drain when the idle request is seen
   * - drain
     - high while R - B_copy < 0, unless the lap bit differs
     - closed once R - B_copy >= 0
   * - closed (gate shut)
     - low, ``dac_tdata`` zero
     - wait when the idle request is no longer seen

The read state, the idle synchronizer and B_copy sit on the ungated
``clk_dac`` ahead of the gate, and the idle synchronizer is not reset with the
read side. The read side leaves its reset in wait if the idle request is not
seen and in closed if it is, so the words held before a realignment are never
sent. A drain lasts up to 23 ``clk_core`` cycles after the block, so two
changes of a branch's transmit state must lie further apart than a drain.
Strobes are at least 32 cycles apart in any slot pattern (interface note), and
a host change of an enable bit comes at least 31 cycles after the branch's
last transmit change, and one of the TDD enable at least 32 (Clock regions and
TDD).

Read offset. The tag only chooses the FIFO word, so a change of offset moves
the branch's converter output and leaves the crossbar latency as it is. The
``FIFO_OFFSET`` field is applied to d only at an edge at which the branch's
ingress register takes no sample in the cycle before or the cycle after, so
every sample of a run and both of its boundaries carry the same d. With TDD
disabled the host applies a new offset by disabling the branch for at least
32 cycles.

Read timing. The read of a word is the ``clk_dac`` edge that loads it into
``dac_tdata``, and P = 13. Sample n carries tag n + d, and the ingress edge
that takes it also loads n + 1 into the S register. These stages lie between
that edge and the read:

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - converter cycles
   * - pipeline from the ingress register (edge 0) to the FIFO write (edge 9)
     - ``clk_core``
     - 7.86 (9 cycles, 8.0 ns)
   * - S register, loaded at edge 0
     - ungated ``clk_core``
     - 0
   * - crossing of S to the first synchronizer flop
     -
     - 0 to 0.39 (400 ps)
   * - first synchronizer flop, at the first edge after the crossing
     - ``clk_dac``
     - x, 0 to 1
   * - second synchronizer flop
     - ``clk_dac``
     - 1
   * - R, loaded with S_sync - P in the last reset cycle and counting on
     - ``clk_dac``
     - 1
   * - ``dac_tdata``, loaded with the word at R[3:0]
     - ``clk_dac``
     - 1

If the first synchronizer flop takes n + 1 at edge a, R holds n + 1 - P from
edge a + 2, reaches n + d at edge a + 1 + d + P and the word is read one edge
later, x + d + P + 2 converter cycles after edge 0. Less the 7.86 cycles to
the write, the distance is offset + P - 13.86 + x. With x at 0.5 on average
and P = 13 a word is read offset - 0.36 cycles after its write, 7.64 at
offset 8. Around that figure:

- the synchronizer moves the read by up to half a cycle either way
- the valid pattern moves a sample by up to two ``clk_core`` cycles (1.75
  converter cycles) either way against the sample that aligned the counters,
  because each valid can sit up to one cycle off its own nominal time
- the crossing of S makes the read up to 0.39 cycles later
- the 90 ps of skew budgeted across the hierarchy moves the write against the
  S register by up to 0.09 cycles either way
- the last writes of a run come one ``clk_core`` cycle later, because the
  region misses its edge three cycles after a stopping strobe

A word is therefore read between offset - 2.70 and offset + 2.36 cycles after
its write, and as early as offset - 3.57 for the last writes of a run. At
offset 6 that is at least 3.30 cycles within a run and 2.43 at its end, and at
offset 10 at most 12.36 cycles, 3.64 before the word is written again, so at
offsets 6 to 10 a word is read at least 2.4 cycles after its write and 3.6
before it is written again. P = 12 would leave 1.43 cycles at the end of a run
at offset 6. The testbench asserts at least 2 for both, and a monitor
bound into the RTL's FIFOs asserts 3. At a run's start and end R - B_copy lies
between -20 and -6, well inside the 6-bit range.

Stopped converter clock. C crosses into the top's ungated ``clk_core`` in Gray
code. If the synchronized value stands still for 8 ``clk_core`` cycles
(7.1 ns, against a converter period of 1.017 ns), the converter clock is taken
as stopped: the top asserts that branch's hold, which needs no branch clock,
and reports the stop in ``FIFO_STATUS``. The hold is released once the
synchronized value moves again, and the read side then realigns. A stop
shorter than about 6 ns is not seen; it moves R against S, and once the slip
reaches a lap the lap bit catches it as an underrun, which realigns the
branch.

Idle gate. Each branch's ``clk_dac`` passes a ``clock_gate`` just inside the
partition pin. Its enable register sits on the ungated ``clk_dac`` and is low
only while the read side is closed. The synchronized ``clk_dac`` reset forces
it on.

Table index registers. The index register of edge 3 is kept as three copies
(DR-22), one for each table, each driving only its own table's read mux.
Synthesis must not merge them.

Top units
---------

Crossbar. For each destination d a 4:1 select of the four ``xbar_out`` buses,
without a register at the top, ANDed with the source branch's enable. The
select in use changes only when a load starts, for the destinations in its
mask, from the ``XBAR_SEL`` shadow.

Table store. Three ``fakeram_256x128``, one per table kind. A word holds one
32-bit entry for each branch. The address is set times 32 plus entry. A host
write of 32 bits is a read-modify-write of the 128-bit word with the byte
strobes, run as a whole inside the loader region.

Loader. A request names a set and a branch mask. It waits until no masked
branch transmits and each masked branch has flushed its pipeline, and until
any host table access has finished. A disabled branch is therefore loaded at
once and an enabled one in the next uplink slot. The load then reads one table
SRAM at a time and writes one entry of one table per cycle into every masked
branch, so a set takes 3 x ``TABLE_DEPTH`` write cycles. While it runs it
requests the loader region and the masked branch regions. If a masked branch
starts transmitting during the load (a restoring strobe, or the host enabling
it), the load still completes, ``cfg_mute`` holds the branch's output at zero
until 10 cycles after the last write, and ``LOAD_STATUS`` bit 3 is set.

Actuator capture. Four ``fakeram_256x64`` on the capture region clock hold
1,024 samples of the observed branch's output (u) and 1,024 of its coupled
neighbour's (v), two samples a word, the even sample in bits 31:0. The first
two SRAMs hold u[0..511] and u[512..1023], the other two v. Writing starts
with the first valid output of the observed branch after the trigger. A
neighbour sample that is not valid in that cycle is stored as zero.

Observation capture. Four ``fakeregfile_128x64``, written on ``clk_orx`` and
read on the capture region clock, hold o[0..1023], 256 samples each. A trigger
copies ``CAP_CTRL`` bits 1:0 into a held register, then toggles the trigger
flag. The ``clk_orx`` side synchronizes the flag. When it sees a change while
idle it copies the held select into ``orx_sel`` and ``CAP_DELAY`` into its
counter, waits that many cycles, writes 512 words of ``orx_data``, then sets
its done flag equal to the trigger flag it took. The core side synchronizes the
done flag on the ungated clock and treats the ``clk_orx`` side as busy while the
two flags differ. A trigger is refused while that side is busy, so a capture
that the core gave up on (time-out or strobe) can never complete a later one.
The capture ends with code 2 when the 1,024 actuator samples are stored and the
done flag has returned, with code 3 4,096 cycles after the trigger is accepted,
with code 4 at a stopping strobe and with code 5 at an observation reset.

Correlation estimator. A pass first clears all accumulator words. A lag-search
pass accumulates, for d = 0 to 8 and n = 0 to 255, the rounded products
conj(u[n]) o[n + L + d - 4] into term d of bin 0, where L is ``EST_LAG``; a
term whose observation index falls outside 0 to 1023 adds zero. The host picks
the peak and sets ``EST_LAG`` for the estimation pass on the same capture.
A neighbour lag-search pass does the same with v[n] in place of u[n], on the
same capture. Its peak less the lag-search peak is the neighbour's lag
relative to the observed branch, which both captures see at once, so the
capture's own alignment uncertainty cancels. After a realignment the host
compares it with the value from before and restores the earlier alignment
with the neighbour's ``FIFO_OFFSET`` field. The pass needs streams that are not
correlated with each other over the capture (independent data or a
calibration sequence on each branch), or the observed branch's own path
shows through v and the peak stays at the observed branch's lag. The
captures relate a branch only to its selected neighbour, so after
``rst_core_n``, which realigns all four branches, the host measures with a
select that links every branch in one ring (``XBAR_SEL`` ``0x39``), loaded in
an uplink slot, before it loads the operating selects again.

An estimation pass runs over n = 1 to 1023, skipping each n whose observation
index n + L falls outside 0 to 1023. With u1 = u[n-1] and o = o[n + L], the
nine terms of bin idx(u[n]) are::

    0: conj(u) u    1: conj(u) u1    2: conj(u) v
    3: conj(u1) u1  4: conj(u1) v    5: conj(v) v
    6: conj(u) o    7: conj(u1) o    8: conj(v) o

where conj(a) b = (ar br + ai bi) + j (ar bi - ai br), computed exactly, and
each part is rounded by ``(p + 1024) >> 11`` (arithmetic) before it is added to
a 32-bit two's complement field. Full-scale products reach 2^31, so 1,024 of
them reach 2^41 and fit after the shift. The index function is the branch's.

The accumulators are three ``fakeregfile_128x64`` with both ports on the
estimator region clock. Term t of bin i sits in register file t/3 at address
4i + t%3, real part in bits 31:0. One read-modify-write is issued each cycle
(read, add, write over three cycles), so one sample takes nine cycles and a
bin is written back before the next sample can read it. The testbench asserts
the sustained rate through ``EST_CYCLES`` and ``EST_SAMPLES``.

AXI4-Lite slave and register file. The slave on ``clk_axi`` takes one transfer
at a time and hands it to the register file on the ungated ``clk_core`` with a
four-phase request and acknowledge. The clocks come from one PLL and are timed
synchronously, so the handshake needs no synchronizer. A memory access goes on
from the register file to its region with a second four-phase handshake: the
request is held until the region's logic acknowledges, and the acknowledge is
held until the request falls. The region's work request covers both, so a
missed edge at a strobe only delays the access.

Clock regions and TDD
---------------------

Seven regional ``clock_gate`` cells sit under the ``clk_core`` root: one per
branch (driving the partition's ``clk_core`` pin and the top ingress register
of that branch), one for the estimator, one for capture and one for the
loader. The AXI side, register file, TDD controller, crossbar selects, capture
control and enable registers stay on the ungated clock.

The TDD controller registers ``tdd_strobe`` and acts on its rising edge. With
TDD enabled each strobe starts slot ``index``: the slot state becomes bit
``index`` of the pattern and the index advances, wrapping after the programmed
length. A length written at or below the slot index takes effect after the
next strobe, which starts slot ``index`` and wraps the index to 0. With TDD
disabled the state is downlink, and after the TDD enable takes effect it stays
downlink until the first strobe.

A branch transmits while the state is downlink and its enable bit is set. A
region's enable register takes::

    slot term | ((force | work) & ~hold)

where the slot term is "transmits" for a branch and the downlink state for the
other three regions, and ``hold`` is high in the cycle in which the slot state
leaves downlink. The strobe reaches every region in the same number of
cycles: input register at edge 0, slot state at edge 1, enable register at
edge 2, first stopped or restored edge at edge 3. Because ``hold`` masks the
force and work terms of all seven regions at once, every region misses the
same edge at a stopping strobe, and no region runs a cycle out of step with
another (the crossbar source and its destination, the capture and the branch
that it captures). A branch that stops for its enable alone misses no edge.
Every enable register resets to on, so a synchronous reset reaches every
gated flop.

Transmit changes. Two transmit changes of one branch are at least 31 cycles
apart (Boundary count). A host change of an enable bit takes effect no earlier
than 31 cycles after the branch's last transmit change. With TDD on, an enable
bit set while the state is downlink waits further for the next strobe and
takes effect in that strobe's cycle, because a stopping strobe may follow any
cycle. The branch then transmits from that strobe if it starts a downlink
slot, and from the next restoring strobe otherwise, and no sample is taken
before it. Clearing an enable bit, or any change while the state is uplink,
needs no strobe, since no strobe can change that branch's transmit state again
within the spacing. The TDD enable bit takes effect only once the branches
that it could reverse have kept their transmit state for 32 cycles: entering
TDD waits until every branch that transmits has done so for 32 cycles (a
strobe could stop it at once), and leaving TDD waits until every enabled
branch that does not transmit stopped 32 cycles ago (leaving starts it at
once). A branch that stops in the same cycle does not hold it back. Strobes
before TDD takes effect are ignored, as with TDD off.

Work requests:

.. list-table::
   :header-rows: 1

   * - region
     - work
   * - branch b
     - a running load with b in its mask; the flush after b stops transmitting; ``status_dac_rst`` of b
   * - estimator
     - a running pass; a host accumulator access
   * - capture
     - a running capture or pass; a host capture read
   * - loader
     - a running load; a host table access

Flush. When a branch stops transmitting its ingress valid is blocked at once,
B takes the tag of the first sample not written, and the idle request rises
in the next cycle. The region runs for 12 more cycles after the cycle in
which the branch stops (at a stopping strobe, after the missed edge), which
empties the ten-stage pipeline into the FIFO with two cycles to spare, so a
load that reopens the region in the uplink slot finds no sample in flight.
The read side drains up to B, which takes it past the last written sample,
and then closes its gate. Because the read side stops at a count and not at
an empty FIFO, the end of a run has no race against the idle request. When
the branch transmits again B takes the tag of the first sample of the run and
the idle request falls in the next cycle.

Converter reset in an uplink slot. ``status_dac_rst`` is asserted
asynchronously by ``dac_rst_n`` and released two ``clk_core`` edges after it.
The top synchronizes it into the branch's FIFO hold and into a work request,
so the branch clock runs while it is seen. B follows S + d through the hold,
and the read side stays in reset until two converter edges after the hold
falls, so B is settled when it realigns.

Resets
------

Each domain has an active-low reset port with asynchronous assertion and a
two-flop ``reset_sync``. The other side of each crossing takes the reset too:

.. list-table::
   :header-rows: 1

   * - side
     - held in reset by
   * - AXI side (``clk_axi``)
     - ``rst_axi_n``
   * - register file's handshake state (``clk_core``)
     - ``rst_core_n``, ``rst_axi_n``
   * - ``clk_orx`` side
     - ``rst_orx_n``, ``rst_core_n``
   * - capture control's view of the ``clk_orx`` side (``clk_core``)
     - the ``clk_orx`` side's synchronized reset
   * - FIFO read side (``clk_dac``)
     - ``dac_rst_n``, the branch's FIFO hold from the top (core reset,
       converter reset, stopped converter clock, underrun)
   * - idle gate enable, converter tick C (``clk_dac``)
     - ``dac_rst_n``

While its reset is asserted the ``clk_orx`` side copies the synchronized
trigger flag into its done flag and its accepted flag, so after a reset held
for two ``clk_orx`` cycles or more it starts no capture and sends no false
done. A ``rst_core_n`` pulse shorter than about one ``clk_core`` cycle while
the trigger flag is set does not clear that side. The core-side flag clears
at the first ``clk_core`` edge of the reset, but the ``clk_orx`` side copies
its synchronized flag in its last reset cycle, two ``clk_orx`` edges after the
release, and with so short a pulse that is still the old value. The side then
sees a change and runs a capture of its own. The capture control's view is
released two ``clk_core`` edges after the ``clk_orx`` side itself, so no
trigger reaches that side while it still copies the flags.

The AXI side is not reset by ``rst_core_n``, because the host is not reset
with the core. It sees the core reset through its own ``reset_sync`` on
``clk_axi`` (``u_rst_axi_core``). From the assertion of either reset the
readies are held low by a gate after their registers, so no transfer is taken
at the first edge of a reset. A request that the register file has not
acknowledged when the AXI side sees the core reset is given up and answered
with SLVERR, and a response already on the bus stays there until the host
takes it.

In shift mode ``test_mode`` bypasses every reset synchronizer.

Crossings
---------

- the sample count S in Gray code into each ``clk_dac``, and the converter
  tick C in Gray code back into the ungated ``clk_core``
- the boundary B, a held value qualified by the idle request and by the hold
- the hold into each ``clk_dac``, through the read side's ``reset_sync``
- the FIFO words and lap bits, qualified by the time index: a word is read at
  least 2.4 converter cycles after its write and 3.6 before it is written
  again (Read timing, above), and the testbench asserts 2
- the idle request into each ``clk_dac``, and ``status_underrun`` out of it
- ``status_dac_rst`` into the ungated ``clk_core``
- the capture trigger flag into ``clk_orx`` and the done flag back
- the held select and ``CAP_DELAY``, qualified by the trigger flag
- each reset

Each is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_core``
period (888.8 ps) with ``set_false_path -hold``. The Gray codes of S and C
change in consecutive cycles, so their bits are bounded by 400 ps instead,
which keeps the skew between the bits of one code well under a period.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup uncertainty (ps)
     - contents
   * - ``clk_core``
     - 888.8
     - 25
     - branches, top datapath, seven regions
   * - ``clk_axi``
     - 1777.6
     - 53.4
     - AXI4-Lite slave
   * - ``clk_dac0`` to ``clk_dac3``
     - 1017.2
     - 30.6
     - FIFO read side and converter output (``clk_dac`` at the partition)
   * - ``clk_orx``
     - 2034.5
     - 61.1
     - observation input and capture write side

Hold uncertainty is 8 ps on every clock. Periods are rounded down from the
stated frequencies. ``clk_dac*`` and ``clk_orx`` are asynchronous to each
other and to ``clk_core``. Modes are ``func`` and ``shift``. In ``shift`` every
clock port carries the tester's 100 MHz clock, ``scan_en`` and ``test_mode``
are 1 and every gate is open. Flops use synchronous resets, because the kit's
scan flops have no asynchronous reset. Only the reset synchronizers use
asynchronous-reset flops, and they and the synchronizer flops stay off the
chains.

Memories
--------

The top holds 14 macros from the kit, each behind a wrapper (``sram_256x128``,
``sram_256x64`` or ``sram_128x64``). Sizes are the LEF outlines. Every signal
pin lies on M4 along the west edge of the macro when it is placed R0.

===================  ======================  =====  ============  ===========  ==========  ==========
group                macro                   count  size (um)     write clock  read clock  region
===================  ======================  =====  ============  ===========  ==========  ==========
table store          ``fakeram_256x128``     3      16.72 x 84.0  clk_core     clk_core    loader
actuator capture     ``fakeram_256x64``      4      16.72 x 42.0  clk_core     clk_core    capture
observation capture  ``fakeregfile_128x64``  4      8.36 x 33.6   clk_orx      clk_core    capture
accumulators         ``fakeregfile_128x64``  3      8.36 x 33.6   clk_core     clk_core    estimator
===================  ======================  =====  ============  ===========  ==========  ==========

Together they cover 8,989 um2. Host addresses are given in the interface
note, and the words are laid out as follows.

- Table store. SRAM k holds table kind k (0 current, 1 previous, 2 neighbour).
  The word address is set times 32 plus entry, and the entry of branch b sits
  in bits 32b+31 to 32b.
- Actuator capture. The first two SRAMs hold u[0..511] and u[512..1023], the
  other two hold v the same way. Word w holds samples 2w and 2w+1 of its half,
  the even one in bits 31:0.
- Observation capture. Register file k holds o[256k..256k+255], two samples a
  word with the earlier in bits 31:0, so one capture writes 512 consecutive
  words of ``orx_data``.
- Accumulators. Term t of bin i sits in register file t/3 at address
  4i + t%3, real part in bits 31:0. At ``TABLE_DEPTH`` 16 only addresses 0 to
  63 are used.

The kit characterizes these macros at one typical point (0.7 V, 25 C) only.
We time them at SS and FF with a 10% derate on their cell delays in place of
the 5% OCV, so the 218 ps read access counts as 240 ps. Every figure that
rests on these views (slack through a macro, the accumulator read-modify-write,
SRAM power) is an estimate and is marked as one. The kit ships no register
file model with the pins of its LEF, so simulation uses the project's own.

Floorplan
---------

ASAP7 is a FinFET kit whose fins and gates run in one direction, so a macro
may be placed only R0, R180, MX or MY, never R90 (design review, DR-19). The
256x128 SRAMs are 84 um tall and cannot lie in the band above the partitions.
They stand upright in a full-height column at the west end of the top, which
replaces the turned SRAMs and the 370 x 185 um fallback of the first plan
(design review, DR-11). To make room, the partitions are drawn narrower and
taller than the first estimate of 67 x 91 um. For that area the new shape is
57 x 107 um, and we keep its aspect ratio.

Every SRAM origin lies on a multiple of 48 nm in y. The SRAM pins are 24 nm
squares on M4, and only then does an M4 track (offset 12 nm, pitch 48 nm)
pass through their centres. The first routing of the top stopped on the
pins of an SRAM 18 nm off that grid (run 008).

Partition. The core holds the synthesized cells at 58%, each flop counted at
the size of the scan flop that replaces it. The figures below come from the
synthesis of run 002 at ``TABLE_DEPTH`` 16.

=============  =====================  ==================================================
quantity       value                  derivation
=============  =====================  ==================================================
cells          6,796 um2              synthesized cells, flops at their scan size
core           79.056 x 148.230 um    6,796 / 0.58 = 11,718 um2 at 57:107, sites and rows
die            81.216 x 150.390 um    four rows (1.08 um) of margin on each side
=============  =====================  ==================================================

The margin keeps the M5 signal pins clear of the M5 straps, which end at the
core. At the old 67:91 aspect the same partition would be about 94 x 128 um
and the top about 480 x 180 um.

Top. The core width is the west column (two SRAM widths and a 20 um loader
lane, 53.44 um), a 12 um channel, and the row of four partitions with three
12 um channels, which gives 426.384 um on the site grid. The core height is
the largest of three bounds:

==============================================================  ==================
bound                                                           core height (um)
==============================================================  ==================
52% utilization, 3,484 um2 of top cells and 8,989 um2 of SRAM   170.8
two table SRAMs stacked in the west column                      172.0
partition row, 2 um halo, band for the 42 um capture SRAMs      200.6
==============================================================  ==================

Utilization at the top is standard-cell and macro area over the core less the
four partition footprints (48,856 um2).

=================  ===========================================
quantity           value (run 002)
=================  ===========================================
core               426.384 x 200.610 um
die                430.704 x 204.930 um (2.16 um margins), 2.10:1
band height        about 48 um
free area          36,681 um2
utilization        34.0%
=================  ===========================================

After routing (run 017) the top holds 13,390 um2 of cells and SRAMs over the
same 36,681 um2, 36.5%. At 52% the free area would be 25,750 um2 and the core
25,750 + 48,856 = 74,600 um2, against 85,537 um2. Two floors keep the core
above that:

=======================  ===================================================  ============
floor                    derivation                                           value (um)
=======================  ===================================================  ============
width                    west column 53.44, channel 12, four partitions        426.4
                         81.216 wide with three 12 um channels
height                   partition row 150.39, 2 um halo, band of 48 um for    200.6
                         the 42 um capture SRAMs and their pin channel
=======================  ===================================================  ============

At the width floor a 74,600 um2 core would be 175 um tall, 25 um short of the
height floor, and at the height floor it would be 372 um wide, 54 um short of
the width floor. Taller, narrower partitions move the area by less than 1%,
because the band and the table column stay. The top's utilization therefore
stays near 36% and is listed as missed with this reason. The locked limits
hold the die at most 89,150 um2 (top) and 12,340 um2 (partition) as goals.

With the run 002 figures, at 52% the band would be about 18 um tall. That fits neither the 256x64 SRAMs
(42 um) nor the register files (33.6 um), and the core would be lower than the
stacked table SRAMs. The macro heights therefore set the outline, not the
cells. Reaching 52% would need about 6,600 um2 more of top logic, and logic is
never added to reach a size, so the 52% target is listed as missed with this
reason. The partitions are 2.4 times the planned cells, which is why the
outline is about 431 x 205 um and not 310 x 155 um.

Placement, from west to east:

- West column. Two table SRAMs are stacked against the west edge at MY with
  their pins facing east, and the third stands at R0 at the top of the second
  lane with its pins facing west, across the 20 um loader lane.
- Partitions. All four stand R0 on the south edge, 12 um apart, each origin on
  a multiple of 0.432 um where the M5 tracks and the sites of both levels
  meet. Each converter interface drops straight to its ports.
- Band. The clock root with the gate cluster, the TDD controller, the AXI
  slave and register file, the actuator capture and the estimator, and the
  observation capture by the east ports. The band SRAMs stand against the
  north edge in back-to-back pairs (R0 and MY) with 10 um pin channels between
  pairs. From the east edge westward they are the observation capture, the
  accumulators and the actuator capture, about 175 um in all, reaching the
  east end of branch 1.

Partitions route M1 to M5 and the top M1 to M7. M8 and M9 carry power only.
The crossbar buses (four of 33 bits) and the load buses (four of 40 bits) cross
the partitions on M6 and M7. Each crossbar select sits above the north edge of
its destination, so the long wire is the source bus and the select output
stays short.

=========  =====  ==================================================================
level      edge   pins
=========  =====  ==================================================================
partition  south  ``clk_dac``, ``dac_rst_n``, ``dac_tdata``, ``dac_tvalid``, on M5
partition  north  every other port, on M5
top        south  ``clk_dacN``, ``rst_dacN_n``, ``dacN_*``, each below its partition pin
top        north  ``txN_*`` above branch N
top        north  clocks, resets, host, TDD and scan, above branches 1 and 2
top        east   ``orx_data``, ``orx_sel``, ``clk_orx``, ``rst_orx_n``
=========  =====  ==================================================================

Clock budget
------------

The clock trees are built to the following windows at SS, and the same skew
limits hold at FF (design review, DR-14 and DR-26).

==================================================  ===========================================  ==============
target                                              budget                                       limit
==================================================  ===========================================  ==============
top ``clk_core`` flops                              285 to 350 ps, spread at most 65 ps          350 ps, 80 ps
partition ``clk_core`` pins                         180 to 190 ps, within 10 ps on all four
partition ``clk_core`` flops                        310 to 375 ps                                595 ps
every ``clk_core`` flop of the block                within 90 ps                                 100 ps
``clk_axi`` flops that exchange with ``clk_core``   within 60 ps of their ``clk_core`` partners  80 ps
``clk_dac`` from the partition pin                  at most 300 ps, skew 60 ps                   350 ps, 80 ps
==================================================  ===========================================  ==============

The windows are derived as follows.

- The partition's own tree takes 123 to 138 ps from its pin on its routed
  views (run 017), and up to 185 ps with the wire that the top adds. With the
  pins at 180 to 190 ps its flops land at 310 to 375 ps.
- The top's flops must stay at or under the 350 ps limit and within 90 ps of
  the latest partition flop (375 ps), so they start at 285 ps; 65 ps of spread
  keeps the top inside its 80 ps within a level with 15 ps to spare for the
  extraction.
- Across the hierarchy the worst pair is a partition flop at 375 ps against a
  top flop at 285 ps, 90 ps, inside the 100 ps limit.
- The first full pass put the pins at about 255 ps and the top flops at 377
  to 467 ps (run 017). The trunk to the far partition took four buffer stages
  after its gate (about 170 ps over 196 um), and the top's trees were balanced
  to the partitions' flops (run 014). The trunk from the gate cluster to each
  pin is therefore planned on M6 and M7 at double spacing with two or three
  large stages. Double width is barred on those layers: the kit's width
  table allows 0.032, 0.160, 0.288, 0.416 and 0.544 um, and its width rules
  forbid any even multiple of the minimum. The next width allowed, 0.160 um,
  takes four tracks a trunk against two, and global route gave up the rule
  on the far partition's trunk to relieve congestion, so the trunks keep the
  minimum width, and every top region whose leaves lie more than
  about 100 um from the cluster (estimator, capture and the loader, whose
  lower table SRAM is about 330 um of route away) gets the same kind of trunk
  to a tap at the centre of its leaves (DR-27). Only the channel launch of a
  partition pin more than 100 um away (the far partition's, about 130 um of
  M6) takes the 0.160 um width, where M6 over the partitions is nearly empty;
  at the minimum width that pin came 24 ps after the others (run 023). The
  estimator's launch, which four taps share, stays at the minimum width:
  on the wider rule global route ended congested. The top's trees are balanced
  to the top window, never to the partitions' flops: each region's taps go to
  the latest of them, at least 320 ps and at most 340 ps, since delay can only
  be added. With one goal of
  320 ps for every tap, the estimator's farthest taps stayed at 338 and 348 ps
  while its others came to 320 ps, and setup missed by 55.6 ps between them
  (run 023). Trunk ideas are judged
  after global route or on an extraction, because the clock-tree stage's
  estimates take every clock wire at one layer's resistance.
- The 595 ps limit on partition flops never binds, because every partition
  exchanges data with top flops and must stay within 100 ps of them.
- The ``clk_axi`` tree is small and would reach its flops far earlier than the
  ungated ``clk_core`` tree reaches the register file. Delay at the
  ``clk_axi`` root brings its flops within 60 ps of their partners, re-aimed
  with the top window. The two clocks are timed synchronously, so any offset
  counts in full.
- The ``clk_dac`` idle gate sits just inside the partition pin, and the wire
  from the block port to that pin falls in the 50 ps that the top keeps at the
  converter interface.
- Hold on the paths into and out of the partitions moves with the pins, so
  flat timing must meet in every mode and corner after any change of the
  trunk.

Known timing hazards:

- Gate enables. The gates sit in the cluster under the root and are clocked at
  about 70 ps, while their enable registers are on the ungated tree at about
  300 ps. About 230 ps of the cycle is lost, which leaves about 634 ps
  (888.8 ps less 25 and 230) for the register, the override OR and the gate
  setup. Each enable register is placed beside its gate and drives it through
  the override OR alone, with ``scan_en`` on the ``SE`` pin of the gate.
- Crossbar stage. It runs from the input register of one branch through the
  select above another branch to its coupled-sample register, up to three
  partition pitches (265 um) of M6 and M7. The two ends are on different
  regional gates, and their skew counts in full. Of the 863.8 ps (period less
  uncertainty) the source partition keeps 204 ps, the destination 174 ps, and
  the top 486 ps for the select, the wire and the skew.
- Table read. The per-table index copies select one of ``TABLE_DEPTH`` 32-bit
  flop words into the gain registers, which cut the path from the multiplier.
- Accumulator read-modify-write. Read, add and write take one cycle each, and
  the same bin is read again nine cycles later at the earliest. The read
  access (240 ps with the derate, an estimate) and the add must each fit one
  cycle. The testbench asserts that no read meets a pending write to the same
  address.

Power and IR drop
-----------------

Standard-cell power in an uplink slot must be at most 15% of full load,
measured on the TDD workload of the testbench, because the thermal budget of
the radio assumes it. Full load is a downlink slot with all four branches
transmitting.

- Every region stops three cycles after an uplink strobe, and a branch region
  then runs 12 more cycles to flush its pipeline. The regions hold most of the
  flops, and because the gates sit near the root they also hold most of the
  clock tree. Each ``clk_dac`` idle gate closes once its FIFO has drained.
- What keeps running is the ungated ``clk_core`` logic (register file, TDD
  controller, enable registers, crossbar selects, capture control), the AXI
  slave, the ``clk_orx`` side, each ``clk_dac`` up to its gate, and the leakage
  of every cell. Leakage does not fall in uplink, which the 28% SLVT limit
  keeps in check.
- Work requests reopen regions in uplink. The uplink slots of the workload are
  measured as they run, with their loads, captures and host accesses.

The ratio is taken from the activity of the workload run, split by slot kind,
with SRAM power left out of both terms.

The static IR limit of 3% per rail is split into 1% in the partition and 2% at
the top. The cells of a partition see the drop of the top at the M5 pins plus
the drop of the partition grid below them, so the two add. Each level is
signed off against its share, and a check of the project adds the two.

At the top a partition's current enters the top's grid where its cells draw
it: each piece of a partition strap carries the current of the cells nearest
it. Signoff's ir check instead feeds a hardened partition's whole current
into its straps at one height, the partition's centre, and so reads the top
about a point over its share (runs 016 and 017). The top's grid is
therefore reinforced over the middle third of every partition, where the
check puts the current and where the top routes no signal: M6 at a 1.35 um
pitch there (5.4 um over the rest of the partition) and the second set of M8
straps, so that the current climbs M6, M7, M8 and M9 within a few microns of
the check's sink. The project's spread analysis, which maps the power of
every partition cell onto the strap pieces beside it, and which gives the
check's own figure when it models the partition as the check does, stays as
the measure of the real drop.

The chip feeds the block from a bump array, modelled as follows.

- The bumps of each rail lie 50 um apart in both directions, and the rails are
  offset by half a pitch. Over the 412 x 196 um die that is about 32 bumps a
  rail, and no point is more than 35 um from a bump of either rail.
- Each bump is a 16 um pad that feeds the M9 straps at every point under it.
  The straps of one rail repeat every 12.5 um, so every pad covers at least
  one of them. A single feed point per bump gave about 3% at the top against
  its 2% share (design review, DR-10).

For IR each SRAM draws a fixed power, all at once (an estimate, from the
typical views):

======================  ==========  =====  ==========
macro                   each (mW)   count  total (mW)
======================  ==========  =====  ==========
``fakeram_256x128``     3           3      9
``fakeram_256x64``      2           4      8
``fakeregfile_128x64``  1.5         7      10.5
all                                 14     27.5
======================  ==========  =====  ==========

Over the 310 x 62 um band of the first estimate that is about 1.4 W/mm2. In
the present outline the band SRAMs draw 18.5 mW over 342 x 50 um (1.1 W/mm2)
and the table store 9 mW over its 53 x 192 um column (0.9 W/mm2). We keep
1.4 W/mm2 as the design figure for the straps over the band.

=======  ==================================  ================================================
layer    partition                           top
=======  ==================================  ================================================
M1, M2   rails on the rows, 0.54 um pitch    rails on the rows, 0.54 um pitch
M5       0.12 um straps, 5.4 um pitch, pins  the same, and 2.7 um pitch over the SRAMs
M6                                           0.288 um, 5.4 um pitch onto the partition pins,
                                             1.35 um over each partition's middle third
M7                                           0.544 um, 10.8 um pitch
M8                                           1.6 um, 12.5 um pitch, doubled over the band
                                             and over the partitions' middle third
M9                                           1.6 um, 12.5 um pitch, under the bump pads
=======  ==================================  ================================================

The M5 straps of the partition are its supply pins, and the M6 straps of the
top land on them. The SRAM supply pins run along M4 and are met by M5 straps
inside a 2 um halo. Over the band, from the partitions to the north edge, a
second set of M8 straps lies between the first. Where rows end at an SRAM's
halo more than half a strap pitch past the last M5 strap, the row ends get an
M5 pair of their own, so that no cell draws over more than 2.7 um of rail
alone (the clock trunk buffers between the north SRAMs drew over 43 um of
M1 and M2 in run 016).

Port budgets
------------

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries
10 fF. Minimum delays are zero.

================  =================================  =========  ===============  ============  ======================
interface         ports                              clock      budget           counted from  left in the block (ps)
================  =================================  =========  ===============  ============  ======================
transmit samples  ``txN_tdata``, ``txN_tvalid``      clk_core   input 400 ps     registers     463.8
host              ``axi_*``                          clk_axi    890 ps each way  registers     834.2 each way
TDD               ``tdd_strobe``                     clk_core   input 310 ps     registers     553.8
scan              ``scan_in``, ``scan_out``          the chain  400 ps each way  registers
observation       ``orx_data``                       clk_orx    input 1,120 ps   pin           853.4 plus insertion
switch select     ``orx_sel``                        clk_orx    output 445 ps    pin           1,528.4 with insertion
converter         ``dacN_tdata``, ``dacN_tvalid``    clk_dacN   output 405 ps    pin           581.6 with insertion
================  =================================  =========  ===============  ============  ======================

The last column is the period less the budget and the setup uncertainty.

Budgets at the observation and converter interfaces count from the clock at
the pin, because that clock comes from the far side. The receiver launches
``orx_data`` and the converter captures ``dac_tdata`` on the edge at the pin,
so the insertion delay of the block counts in them.

- Converter. The insertion adds to the path, so the 581.6 ps covers the
  ``clk_dac`` insertion, the register and the drop to the south port. The
  partition counts 455 ps from its own ``clk_dac`` pin (531.6 ps left), and
  the top keeps 50 ps for the clock wire up to the partition and the data wire
  down to the port.
- Observation. The insertion helps setup and costs hold. With a zero minimum
  the path of every bit from the port must exceed the ``clk_orx`` insertion at
  its register plus 8 ps, at FF too (design review, DR-14).

The other interfaces face logic on the same PLL, whose clock the chip balances
against the registers of the block, so their budgets count from the mean clock
arrival at the registers.

Partition budgets. Each north port of the partition is one end of a
register-to-register path through the top, so the 863.8 ps of a ``clk_core``
cycle (period less uncertainty) is split between the partition and the top.
The external delay below is the part the partition leaves to the top and the
other end of the path. The partition is closed with a ``BUFx2_ASAP7_75t_R``
at every input, so the top drives each of its data inputs through a
``BUFx4_ASAP7_75t_L`` beside the pin. The partition's timing view gives the
pin's capacitance without the partition's own wire to its input buffer, and
a weaker driver at the top would see that wire only in flat timing.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - external (ps)
     - path through the top
   * - ``smp_*``
     - input
     - 300
     - ingress register right above the partition
   * - ``xbar_out_*``
     - output
     - 660
     - 4:1 select and up to three partition widths
   * - ``xbar_in_*``
     - input
     - 690
     - the same path, seen from the destination
   * - ``tbl_*``
     - input
     - 600
     - loader at the west end, about 300 um away
   * - ``cfg_mute``
     - input
     - 400
     - loader register to the combiner
   * - ``act_*``
     - output
     - 600
     - capture registers in the band
   * - ``core_rst_n``
     - input
     - 600
     - reset synchronizer at the clock root
   * - ``dac_idle_req``
     - input
     - 400
     - idle request register at the top
   * - ``fifo_bound``, ``fifo_hold``
     - input
     - 400
     - B and FIFO hold registers of the branch's lane at the top
   * - ``fifo_count_gray``
     - input
     - 200
     - S register of the branch's lane, the top's half of the 400 ps crossing
   * - ``status_dac_rst``
     - output
     - 600
     - synchronizer on the ungated clock
   * - ``status_underrun``
     - output
     - 600
     - synchronizer on the ungated clock
   * - ``dac_tick_gray``
     - output
     - 200
     - synchronizer on the ungated clock, the top's half of the 400 ps crossing
   * - ``dac_tdata``, ``dac_tvalid``
     - output
     - 455 (pin)
     - the top's 405 ps plus its 50 ps of wire
   * - ``scan_*``
     - both
     - 400
     - scan path of the tester's 10 ns

The crossbar path is the tightest. The source partition keeps 204 ps from its
input register to ``xbar_out`` and the destination 174 ps from ``xbar_in`` to
its coupled-sample register, which leaves the top 486 ps for the select, the
wire over as many as three partitions on M6 and M7, and up to 60 ps of skew
between the two branch regions. The routed partition of run 005 needed
154 ps plus 12 ps for the enable and reset logic ahead of the register, so
the destination took 20 ps of the top's share.

The crossbar's hold window is split as well. The source guarantees that
``xbar_out`` changes no earlier than 30 ps after its mean register clock
(output minimum of -30 ps), and the destination counts on that 30 ps (input
minimum of 30 ps). At FF the destination register's clock arrives up to
21 ps after the mean with the late derate, and with 8 ps of uncertainty and
7 ps of hold time the path inside the partition no longer has to make up
the difference. The top's own hold check on the crossbar runs on both
partitions' views and needs no share of its own.

RTL freeze
----------

The RTL of both levels was frozen at commit 5ec912e. The first layout of
both levels (runs 006 to 010) was built from it. From there on an RTL change
needs a reason from a report, a review finding or a failing test, and the run
record that follows names it. Three changes have been made since:

- DR-21: the capture control's view of the ``clk_orx`` side's reset is
  released through that side's own synchronized reset (``rtl/`` and the
  crossing constraints, with the ``test=resets_other`` sweep that failed
  before it).
- DR-16, with DR-22 in the same partition rebuild: the time-indexed
  converter FIFO of the section Branch datapath, which holds each branch's
  latency constant between realignments (the bench's latency spread between
  downlink runs was 0.98 converter cycles on the workload and 1.97 in the
  fifo run, and is 0.00 in every run since), and the three table index
  registers kept as separate instances. It changes the partition's ports and
  the top's register file, estimator and lane logic, and run 020 is the first
  layout of both levels built from it. Synthesis gives 56,800 partition cells
  against 57,362 before.
- Three port defects, each shown by a bench test that failed before the
  change (``xbar_stop``, ``capture_stop``, ``enable_strobe`` and
  ``axi_core_reset``): a branch that stopped alone missed one edge against
  the regions that kept running, a host enable close before a stopping
  strobe changed a transmit state twice inside the spacing, and the core reset
  reset the AXI side. The changes lie in ``clock_regions``,
  ``axi_lite_slave`` and the top's reset synchronizers (Clock regions and
  TDD, Resets). The partition is unchanged; run 035 is the first layout
  of the top built from them, and run 036 the one signed off at both
  levels.

The outline follows the utilizations. From the frozen RTL the partitions
were 81.216 x 150.390 um (12,214 um2 each) and the top 430.704 x 204.930 um
(88,264 um2), 2.10:1. The FIFO change moved the partition's cells at
synthesis from 6,796 um2 to 6,825 um2, so run 020 has partitions of
81.432 x 150.660 um (12,269 um2) and a top of 431.568 x 205.200 um
(88,558 um2), within the specification's die-area goals of 12,340 um2 and
89,150 um2. The partition stands at 64.2%
utilization after routing and the top at 35.2% after placement, against
58% and 52%. The top's width is set by the partition row and its height by
the capture SRAMs in the band, so a higher top utilization would need a
smaller partition.

