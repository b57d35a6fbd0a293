Lemhi-DPD interface
===================

This note gives what is seen at the ports and registers of the two levels,
``lemhi_dpd`` (the block) and ``dpd_branch`` (the partition, placed four times
as ``u_branch0`` to ``u_branch3``). Behaviour behind the registers is in the
specification. Every number that verification needs is given here once.

Conventions
-----------

- A sample is 32 bits: bits 15:0 hold I and bits 31:16 hold Q, both two's
  complement.
- A gain entry is 32 bits: bits 15:0 hold the real part and bits 31:16 the
  imaginary part, both signed with 14 fraction bits (``0x0000_4000`` is 1.0).
- A cycle is a ``clk_core`` cycle unless a clock is named.
- Edge 0 of a timed sequence is the ``clk_core`` edge that first registers the
  event at the block's input.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 1.125 GHz
   * - ``clk_axi``
     - in
     - 1
     -
     - north
     - host clock, ``clk_core`` divided by 2, rising edges aligned
   * - ``clk_dac0`` to ``clk_dac3``
     - in
     - 1
     -
     - south
     - converter clock of each branch, 983.04 MHz
   * - ``clk_orx``
     - in
     - 1
     -
     - east
     - observation receiver clock, 491.52 MHz
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_orx_n``
     - in
     - 1
     - async
     - beside their clocks
     - active-low resets, asserted asynchronously
   * - ``rst_dac0_n`` to ``rst_dac3_n``
     - in
     - 1
     - async
     - south
     - active-low converter resets
   * - ``tx0_tdata`` to ``tx3_tdata``
     - in
     - 32
     - ``clk_core``
     - north
     - transmit samples of branch b
   * - ``tx0_tvalid`` to ``tx3_tvalid``
     - in
     - 1
     - ``clk_core``
     - north
     - sample valid; there is no ready
   * - ``tdd_strobe``
     - in
     - 1
     - ``clk_core``
     - north
     - slot boundary, acted on at its rising edge
   * - ``axi_*``
     - both
     -
     - ``clk_axi``
     - north
     - AXI4-Lite slave, table below
   * - ``orx_data``
     - in
     - 64
     - ``clk_orx``
     - east
     - two observed samples a cycle, the earlier in bits 31:0
   * - ``orx_sel``
     - out
     - 2
     - ``clk_orx``
     - east
     - receiver switch select: the observed branch, 0 after a core or observation reset until the ``clk_orx`` side takes an accepted trigger
   * - ``dac0_tdata`` to ``dac3_tdata``
     - out
     - 32
     - ``clk_dacN``
     - south
     - predistorted samples, zero while ``dacN_tvalid`` is low
   * - ``dac0_tvalid`` to ``dac3_tvalid``
     - out
     - 1
     - ``clk_dacN``
     - south
     - one sample for each cycle in which it is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - north
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11
     - shift clocks
     - north
     - scan chains, table below

AXI4-Lite port:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 16
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_rdata``
     - out
     - 32
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2

Scan chains:

.. list-table::
   :header-rows: 1

   * - chain
     - block ports
     - partition ports
   * - branch b, ``clk_core``
     - ``scan_in[2b]``, ``scan_out[2b]``
     - ``scan_in[0]``, ``scan_out[0]``
   * - branch b, ``clk_dac``
     - ``scan_in[2b+1]``, ``scan_out[2b+1]``
     - ``scan_in[1]``, ``scan_out[1]``
   * - top ``clk_core``
     - ``scan_in[8]``, ``scan_out[8]``
     -
   * - top ``clk_axi``
     - ``scan_in[9]``, ``scan_out[9]``
     -
   * - top ``clk_orx``
     - ``scan_in[10]``, ``scan_out[10]``
     -

Until the chains are stitched the RTL drives every ``scan_out`` bit low.

Partition ports
---------------

``dpd_branch`` has no parameter. Every port but those on the south edge sits on
the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - the branch region's gated clock
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - synchronized core reset, registered at the pin
   * - ``smp_tdata``, ``smp_tvalid``
     - in
     - 32, 1
     - ``clk_core``
     - sample from the top ingress register
   * - ``smp_tag``
     - in
     - 5
     - ``clk_core``
     - the sample's FIFO tag, bits 4:0 of S + d, taken with ``smp_tdata``
   * - ``xbar_out_tdata``, ``xbar_out_tvalid``
     - out
     - 32, 1
     - ``clk_core``
     - the partition input register, for the other branches
   * - ``xbar_in_tdata``, ``xbar_in_tvalid``
     - in
     - 32, 1
     - ``clk_core``
     - coupled sample from the crossbar
   * - ``tbl_wen``
     - in
     - 1
     - ``clk_core``
     - table write strobe
   * - ``tbl_kind``
     - in
     - 2
     - ``clk_core``
     - 0 current, 1 previous, 2 neighbour; 3 writes nothing
   * - ``tbl_addr``
     - in
     - 5
     - ``clk_core``
     - entry; entries at or above ``TABLE_DEPTH`` write nothing
   * - ``tbl_wdata``
     - in
     - 32
     - ``clk_core``
     - gain entry
   * - ``cfg_mute``
     - in
     - 1
     - ``clk_core``
     - output samples forced to zero, valid kept
   * - ``act_tdata``, ``act_tvalid``
     - out
     - 32, 1
     - ``clk_core``
     - branch output as written into the FIFO, for the capture
   * - ``dac_idle_req``
     - in
     - 1
     - ``clk_core``
     - idle request, synchronized to ``clk_dac`` inside
   * - ``fifo_count_gray``
     - in
     - 6
     - ``clk_core``
     - sample count S in Gray code from the top's ungated clock, synchronized to ``clk_dac`` inside
   * - ``fifo_bound``
     - in
     - 6
     - ``clk_core``
     - boundary B, held by the top and copied by the read side in its last reset cycle and when it sees the idle request change
   * - ``fifo_hold``
     - in
     - 1
     - ``clk_core``
     - FIFO hold from a register on the top's ungated clock; resets the read side through its own ``reset_sync`` on ``clk_dac``
   * - ``dac_tick_gray``
     - out
     - 2
     - ``clk_dac``
     - converter tick C in Gray code, from a register on the ungated ``clk_dac``
   * - ``status_underrun``
     - out
     - 1
     - ``clk_dac``
     - toggles once for each underrun; reset only by ``dac_rst_n``
   * - ``status_dac_rst``
     - out
     - 1
     - ``clk_core``
     - high while ``dac_rst_n`` is asserted and for two ``clk_core`` edges after it; asserted asynchronously
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 1, 1, 2, 2
     -
     - test
   * - ``clk_dac``
     - in (south)
     - 1
     -
     - converter clock, ungated
   * - ``dac_rst_n``
     - in (south)
     - 1
     - async
     - converter reset
   * - ``dac_tdata``, ``dac_tvalid``
     - out (south)
     - 32, 1
     - ``clk_dac``
     - converter output

Transmit path timing
--------------------

A sample presented at ``txN_tdata`` with ``txN_tvalid`` high is registered at
edge 0, enters the partition input register (``xbar_out``) at edge 1, reaches
the coupled input register of every branch that selects it at edge 2, and is
written into the FIFO (and shown on ``act_*``) at edge 9. The output is::

    y = sat16( (Gc*x[n] + Gp*x[n-1] + Gn*z[n] + 2^13) >> 14 )

with complex products computed exactly, the shift arithmetic (toward minus
infinity after the rounding constant) and ``sat16`` clamping each part to
-32768..32767. ``x[n-1]`` is the last sample that the branch took, kept across
gaps in valid, slots and disabled periods (0 after a core reset). ``z[n]`` is
the coupled sample: the selected source's ``xbar_out``
sample if the source's valid is high in the same cycle and the source branch
is enabled, else 0. The three gains are read from the current, previous and
neighbour tables at index::

    a = |I|, b = |Q|                 (17 bits, |-32768| = 32768)
    mag = max(a,b) + (min(a,b) >> 2) + (min(a,b) >> 3)
    idx = min((mag * TABLE_DEPTH) >> 15, TABLE_DEPTH - 1)

After a core reset the current table holds 1.0 in every entry and the other
two hold 0, so the branch passes samples unchanged.

The converter side sends sample n of a branch (counted at its ``txN_tvalid``
port since the last realignment) at a fixed converter cycle, about
``FIFO_OFFSET`` cycles after the sample's FIFO write, so the latency from
port to converter is the same in every downlink run until the branch
realigns (a core or converter reset, a stopped converter clock or an
underrun). A change of ``FIFO_OFFSET`` moves the latency by the same number
of samples from the branch's next run on. ``dac_tvalid`` is high in every
converter cycle of a run. A word that was not written in time, or was
overwritten, is an underrun: ``dac_tvalid`` is low in that cycle,
``status_underrun`` toggles and the branch realigns. After a realignment the
branch can be up to two samples off its earlier latency; ``FIFO_STATUS``
reports it.

The upstream must keep its valid cadence in every slot and send zero data
while its branch does not transmit (uplink slots, a disabled branch). Its rate
is locked to the converter clock: over time exactly one valid sample for each
converter cycle, each within one ``clk_core`` cycle of its nominal time. The
four converter clocks have one frequency. ``tdd_strobe`` pulses are at least
32 ``clk_core`` cycles apart. After scan shift, ``rst_core_n`` and every
``rst_dacN_n`` must be asserted before the block is used again, because the
counters and ``FIFO_STATUS`` hold scan data. The block counts every valid at
the port to keep each branch's latency constant between resets. Samples are
processed only while their branch transmits (a downlink slot with the branch
enabled). A branch takes samples from the first edge at which it transmits
and its region clock runs: edge 3 after a restoring strobe, or edge 2 when a
load or a flush keeps the region clock running. Samples presented before
that edge are discarded. After a stopping strobe the last sample taken is the
one registered at edge 1, and later ones are discarded.

Host registers
--------------

The host port decodes 16-bit byte addresses of 32-bit words; bits 1:0 are
ignored. Registers honour ``axi_wstrb`` per byte. Reserved bits read 0, and
writes to them are ignored. A write to a read-only register or field is
ignored with OKAY. An address outside the map answers
DECERR (``0b11``). A memory access refused because its memory is in use
answers SLVERR (``0b10``) and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - ``0x0000``
     - ``ID``
     - 31:0
     - RO
     - ``0x4C44_5031``
     - block identifier
   * - ``0x0004``
     - ``CTRL``
     - 3:0
     - RW
     - ``0xF``
     - branch enables; a change takes effect no earlier than 31 cycles after the branch's last change of transmit state, and with TDD on a bit set in a downlink slot takes effect at the next strobe (Concurrent requests). The enable in effect takes this register's value in the first cycle that the spacing allows (for a bit set with TDD on in a downlink slot, at the first strobe that the spacing allows), so a bit written back before then never changes the branch
   * -
     -
     - 8
     - RW
     - 0
     - TDD enable; takes effect once every branch that a strobe or leaving TDD would start or stop has kept its transmit state for 32 cycles (up to 32 cycles late); taking effect sets the slot index to 0, and strobes before it are ignored
   * - ``0x0008``
     - ``TDD_PATTERN``
     - 15:0
     - RW
     - ``0xFFFF``
     - slot types, 1 downlink and 0 uplink, slot i in bit i
   * -
     -
     - 19:16
     - RW
     - 0
     - pattern length minus 1
   * - ``0x000C``
     - ``TDD_STATUS``
     - 3:0
     - RO
     - 0
     - index of the next slot
   * -
     -
     - 4
     - RO
     - 1
     - 1 in a downlink slot
   * - ``0x0010``
     - ``XBAR_SEL``
     - 7:0
     - RW
     - ``0xB1``
     - shadow select, source of branch d in bits 2d+1:2d
   * - ``0x0014``
     - ``XBAR_ACTIVE``
     - 7:0
     - RO
     - ``0xB1``
     - select in use
   * - ``0x0018``
     - ``REGION_FORCE``
     - 6:0
     - RW
     - 0
     - keeps a region's clock on, except for the one edge that every region misses at a stopping strobe: bits 3:0 branches, 4 estimator, 5 capture, 6 loader
   * - ``0x001C``
     - ``REGION_STATUS``
     - 6:0
     - RO
     - ``0x7F``
     - regional enable registers
   * -
     -
     - 11:8
     - RO
     - ``0xF``
     - branches transmitting
   * -
     -
     - 15:12
     - RO
     - 0
     - idle requests to the converters
   * - ``0x0020``
     - ``LOAD_CTRL``
     - 2:0
     - RW
     - 0
     - table set to load
   * -
     -
     - 7:4
     - RW
     - 0
     - branch mask
   * -
     -
     - 31
     - WO
     - 0
     - writing 1 requests a load of the set and mask that the register holds after that write, so one write can set both and request the load. A request with an empty mask completes with done set and changes nothing else
   * - ``0x0024``
     - ``LOAD_STATUS``
     - 0
     - RO
     - 0
     - load pending
   * -
     -
     - 1
     - RO
     - 0
     - load running
   * -
     -
     - 2
     - W1C
     - 0
     - load done
   * -
     -
     - 3
     - W1C
     - 0
     - a masked branch transmitted during a load (cut by a restoring strobe)
   * -
     -
     - 4
     - W1C
     - 0
     - a request came while a load was pending or running, and was ignored
   * - ``0x0028``
     - ``CAP_CTRL``
     - 1:0
     - RW
     - 0
     - branch to observe
   * -
     -
     - 31
     - WO
     - 0
     - writing 1 triggers a capture
   * - ``0x002C``
     - ``CAP_DELAY``
     - 11:0
     - RW
     - 0
     - ``clk_orx`` cycles from seeing the trigger to the first observation word
   * - ``0x0030``
     - ``CAP_STATUS``
     - 2:0
     - RO
     - 0
     - 0 none, 1 running, 2 done, 3 timed out, 4 cut by a stopping strobe, 5 cut by an observation reset
   * -
     -
     - 5:4
     - RO
     - 0
     - branch of the last capture
   * -
     -
     - 8
     - W1C
     - 0
     - a trigger was refused
   * -
     -
     - 9
     - RO
     - 0
     - the ``clk_orx`` side is busy or in reset
   * - ``0x0034``
     - ``EST_CTRL``
     - 1:0
     - RW
     - 0
     - 0 lag search, 1 estimation, 2 neighbour lag search; 3 acts as 1
   * -
     -
     - 31
     - WO
     - 0
     - writing 1 starts a pass, which uses the mode and lag that the registers hold at its start. Writes during a pass act at the next one
   * - ``0x0038``
     - ``EST_LAG``
     - 7:0
     - RW
     - 0
     - lag L, signed: observation index = sample index + L
   * - ``0x003C``
     - ``EST_STATUS``
     - 1:0
     - RO
     - 0
     - 0 none, 1 running, 2 done
   * -
     -
     - 8
     - W1C
     - 0
     - a start was refused
   * - ``0x0040``
     - ``EST_SAMPLES``
     - 10:0
     - RO
     - 0
     - samples accumulated by the last pass
   * - ``0x0044``
     - ``EST_CYCLES``
     - 15:0
     - RO
     - 0
     - cycles from the first accumulation of the last pass to the cycle after its last
   * - ``0x0048``
     - ``FIFO_STATUS``
     - 3:0
     - W1C
     - ``0xF``
     - branch b's FIFO realigned (core reset, its converter reset, a stopped converter clock or an underrun); set in every cycle of the branch's FIFO hold
   * -
     -
     - 7:4
     - RO
     - 0
     - branch b's converter clock is seen stopped
   * - ``0x004C``
     - ``FIFO_OFFSET``
     - 15:0
     - RW
     - ``0x8888``
     - read offset of branch b in bits 4b+3:4b, 6 to 10; a field written outside that range keeps its value; applied while the branch does not transmit
   * - ``0x0050`` + 4b
     - ``UNDERRUNS[b]``
     - 15:0
     - RO
     - 0
     - underruns of branch b, saturating; a write of any value clears it
   * - ``0x1000`` to ``0x1BFF``
     - ``ACC``
     - 31:0
     - RO
     -
     - accumulators, see below
   * - ``0x4000`` to ``0x6FFF``
     - ``TABLE``
     - 31:0
     - RW
     -
     - table store, see below
   * - ``0x8000`` to ``0x8FFF``
     - ``CAP_ACT``
     - 31:0
     - RO
     -
     - observed branch output u[n] at ``0x8000 + 4n``
   * - ``0x9000`` to ``0x9FFF``
     - ``CAP_NBR``
     - 31:0
     - RO
     -
     - its coupled neighbour's output v[n] at ``0x9000 + 4n``
   * - ``0xA000`` to ``0xAFFF``
     - ``CAP_OBS``
     - 31:0
     - RO
     -
     - observation o[m] at ``0xA000 + 4m``

The table store holds entry e of table kind k (0 current, 1 previous,
2 neighbour) of set s for branch b at ``0x4000 + 4*((k*256 + s*32 + e)*4 + b)``.
Its contents are not reset. Accumulator term t of bin i sits at
``0x1000 + 8*((t/3)*128 + i*4 + t%3)``, real part first and imaginary part at
+4. A write to the accumulators or the captures answers SLVERR.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - AXI write and read presented in the same cycle
     - the write is taken first; one transfer is handled at a time. A write
       blocks a read only when ``awvalid`` and ``wvalid`` are both high
   * - host table access and a load that is running
     - the host access answers SLVERR
   * - host table access in progress and a load that becomes ready
     - the load starts after the host access has finished
   * - host table access that arrives in the cycle in which a load starts
     - SLVERR
   * - load request and the mute tail of the previous load
     - the new load starts after the tail
   * - host accumulator access and an estimation pass that is running
     - SLVERR
   * - estimation start and a host accumulator access in progress
     - the access finishes first, the pass then starts
   * - host capture read and a capture or estimation pass that is running
     - SLVERR
   * - capture trigger while a capture or an estimation pass runs, or while the ``clk_orx`` side is busy or in reset
     - refused: ``CAP_STATUS`` bit 8 is set, nothing else changes
   * - estimation start while a capture or a pass runs, or with no completed capture (code 2)
     - refused: ``EST_STATUS`` bit 8 is set
   * - load request while a load is pending or running
     - ignored: ``LOAD_STATUS`` bit 4 is set
   * - stopping strobe during a capture
     - the capture ends with code 4
   * - stopping strobe during a host memory access, a load or an estimation pass
     - the access, load or pass completes correctly; its region misses one edge, the same edge as every other region, forced regions included
   * - restoring strobe during a load
     - the load completes, the masked branches send zeros until 10 cycles after it, ``LOAD_STATUS`` bit 3 is set
   * - host write to ``XBAR_SEL`` or ``LOAD_CTRL`` during a load
     - takes effect at the next load: set and mask are taken when the request
       is accepted, ``XBAR_SEL`` when the load starts
   * - status event in the same cycle as its write-1-to-clear
     - the bit stays set
   * - underrun in the same cycle as a write to ``UNDERRUNS[b]``
     - the count becomes 1; a write with every strobe low still clears
   * - TDD enable taking effect in the cycle of a strobe
     - the strobe is ignored; the next strobe starts slot 0
   * - host enable set with TDD on in a downlink slot, a strobe following it by any number of cycles
     - the enable waits for that strobe and takes effect in its cycle; the branch transmits from the strobe if it starts a downlink slot, else from the next restoring strobe; no sample is taken before it
   * - host enable set with TDD on and a strobe in the same cycle
     - the enable takes effect with the strobe, as above
   * - host enable cleared, or set in an uplink slot, with a strobe close after or in the same cycle
     - the change takes effect at once (after the 31-cycle spacing); the branch's transmit state changes once
   * - host enable change within 31 cycles after the branch's last transmit change (strobe or host)
     - the change waits until 31 cycles after that transmit change, then follows the rows above
   * - TDD enable change within 32 cycles of a transmit change that a strobe or leaving TDD would reverse
     - the TDD enable waits until that branch has kept its state for 32 cycles
   * - host clears a branch's enable bit while another branch takes its crossbar input from it, or while it is captured
     - the branch misses no edge; its last outputs use the source's samples of their own port cycles, and the capture stores each output once
   * - host write to ``CAP_CTRL`` bits 1:0 during a capture
     - takes effect at the next trigger; ``orx_sel`` stays as latched
   * - two strobes closer than 32 cycles (outside the strobe rule)
     - the slot state follows each rising edge and the regions follow the last state; a branch whose transmit state changes twice that close can lose the samples of that interval, and if its read side then meets a word that was not written it counts an underrun and realigns (``FIFO_STATUS``)

Resets
------

Each reset must stay asserted for at least two cycles of the slowest clock
that it resets: ``rst_core_n`` and ``rst_orx_n`` two ``clk_orx`` cycles
(4.07 ns), ``rst_axi_n`` two ``clk_axi`` cycles (3.56 ns) and ``rst_dacN_n``
two ``clk_dacN`` cycles (2.03 ns).

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - every ``clk_core`` register returns to its reset value; the ``clk_orx`` side and every FIFO read side are held in reset with it; the tables return to identity; every branch realigns and ``FIFO_STATUS`` reads ``0xF``. The AXI side is not reset: from the assertion on the readies are low and no transfer is taken; a transfer that the register file had not answered when the reset was asserted is answered once with SLVERR (read data 0); a response already on the bus stays until the host takes it
   * - ``rst_axi_n``
     - the AXI side is reset; a transfer in flight is dropped without a response, and a memory access that it had started completes inside the block
   * - ``rst_orx_n``
     - the ``clk_orx`` side is reset and realigns its toggles; a running capture ends with code 5; triggers are refused until it is released
   * - ``rst_dacN_n``
     - branch N's FIFO read side is reset and its FIFO hold is asserted, which discards the words held; its region clock is requested while the reset is seen; ``dacN_tvalid`` stays low until the first sample that the branch takes after the hold is due, which in a downlink slot is within the same run; the branch realigns, which can move its latency by up to two samples, and ``FIFO_STATUS`` bit N is set; ``UNDERRUNS[N]`` does not count the reset; nothing else changes

No port accepts a transfer while the logic behind it is in reset: AXI
``awready``, ``wready`` and ``arready`` stay low while the AXI side or the
core is in reset, and fall at the assertion of ``rst_axi_n`` or ``rst_core_n``
through the reset synchronizer's clear and one gate, a path that static timing
does not time. They are first high after the third rising
``clk_axi`` edge that follows the release of both resets (two synchronizer
edges and the registered ready), so a transfer that waits through a reset is
taken at the fourth. A reset asserted within the setup window of a
``clk_axi`` edge at which a ready is high can leave the host and the block
disagreeing on whether that transfer was taken, as with any asynchronous
assertion.
