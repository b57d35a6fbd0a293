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
     - planned cells
     - contents
   * - partition
     - ``dpd_branch``
     - 4 (``u_branch0`` to ``u_branch3``)
     - 26,000
     - ingress and crossbar registers, magnitude, three gain tables, three
       complex multipliers, combiner, clock-crossing FIFO, converter output,
       ``clk_dac`` idle gate
   * - top
     - ``lemhi_dpd``
     - 1
     - 17,000
     - sample ingress, crossbar, clock regions, TDD slot controller, AXI4-Lite
       slave and register file, table store and loader, actuator and
       observation captures, correlation estimator

The sizing parameter is ``TABLE_DEPTH`` (16 to 32) in ``lemhi_pkg``, set to 16.
The first synthesis at 32 gave 50,868 partition cells, far above the plan's
26,000, and 16 is the depth that comes nearest. The top instantiates the
partition without a parameter override. SRAMs, clock gates,
synchronizers and reset synchronizers sit behind the wrappers ``sram_*``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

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

The FIFO holds 16 words. Pointers are 5-bit binary counters with Gray copies
that cross through ``sync_2ff``. The words are qualified by the synchronized
pointers. The ``clk_dac`` side waits after reset, after an underrun and after
an idle period until the synchronized fill reaches 8, so the fill starts at the
same level in every downlink run. The latency from port to converter then
varies by one ``clk_dac`` cycle from run to run.

Idle gate. Each branch's ``clk_dac`` passes a ``clock_gate`` just inside the
partition pin. Its enable register sits on the ungated ``clk_dac`` and is low
only while the synchronized idle request is high and the read side has
drained the FIFO and re-armed. The synchronized ``clk_dac`` reset forces it
on.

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
done flag has returned, with code 3 at 4,096 cycles, with code 4 at a stopping
strobe and with code 5 at an observation reset.

Correlation estimator. A pass first clears all accumulator words. A lag-search
pass accumulates, for d = 0 to 8 and n = 0 to 255, the rounded products
conj(u[n]) o[n + L + d - 4] into term d of bin 0, where L is ``EST_LAG``; a
term whose observation index falls outside 0 to 1023 adds zero. The host picks
the peak and sets ``EST_LAG`` for the estimation pass on the same capture.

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
length. With TDD disabled the state is downlink.

A branch transmits while the state is downlink and its enable bit is set. A
region's enable register takes::

    slot term | force | (work & ~hold)

where the slot term is "transmits" for a branch and the downlink state for the
other three regions, and ``hold`` is high in the cycle in which that region's
slot term falls. The strobe reaches every region in the same number of
cycles: input register at edge 0, slot state at edge 1, enable register at
edge 2, first stopped or restored edge at edge 3. Every enable register resets
to on, so a synchronous reset reaches every gated flop.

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

Flush. When a branch stops transmitting its ingress valid is blocked at once
and its region runs for 12 more cycles after the hold, which empties the
ten-stage pipeline into the FIFO. Only then is the idle request raised, and the
read side drains those samples before its gate closes. While it sees the idle
request the read side also sends words below the start level. A load that
reopens the region in the uplink slot therefore finds no sample in flight.

The flush length is bounded from both sides. It must cover the pipeline, and
the idle request must reach the read side before the FIFO runs empty, or the
end of every downlink run counts as an underrun. At the last write the FIFO
holds about 8 words, so it empties about 20 ``clk_core`` cycles after the
strobe. The idle request rises at cycle 14 and is seen two or three
``clk_dac`` cycles later, which leaves about four cycles of margin. A flush of
16 cycles was measured to lose that race.

Converter reset in an uplink slot. ``status_dac_rst`` is asserted
asynchronously by ``dac_rst_n`` and released two ``clk_core`` edges after it.
The top synchronizes it into a work request, so the branch clock runs and the
write pointer clears. The read side takes the write side's synchronized reset
through its own ``reset_sync``, so it stays in reset until the write pointer
has cleared.

Resets
------

Each domain has an active-low reset port with asynchronous assertion and a
two-flop ``reset_sync``. The other side of each crossing takes the reset too:

.. list-table::
   :header-rows: 1

   * - side
     - held in reset by
   * - AXI side (``clk_axi``)
     - ``rst_axi_n``, ``rst_core_n``
   * - register file's handshake state (``clk_core``)
     - ``rst_core_n``, ``rst_axi_n``
   * - ``clk_orx`` side
     - ``rst_orx_n``, ``rst_core_n``
   * - capture control's view of the ``clk_orx`` side (``clk_core``)
     - ``rst_orx_n``
   * - FIFO write side (``clk_core``, in the partition)
     - ``core_rst_n``, ``dac_rst_n``
   * - FIFO read side, idle gate (``clk_dac``)
     - ``dac_rst_n``, the write side's synchronized reset

While its reset is asserted the ``clk_orx`` side copies the synchronized
trigger flag into its done flag and its accepted flag, so it starts no capture
after the reset and sends no false done. In shift mode ``test_mode`` bypasses
every reset synchronizer.

Crossings
---------

- FIFO pointers in Gray code between ``clk_core`` and each ``clk_dac``, with
  the words qualified by them
- the idle request into each ``clk_dac``, and ``status_underrun`` out of it
- ``status_dac_rst`` into the ungated ``clk_core``
- the capture trigger flag into ``clk_orx`` and the done flag back
- the held select and ``CAP_DELAY``, qualified by the trigger flag
- each reset

Each is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_core``
period (888.8 ps) with ``set_false_path -hold``.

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
