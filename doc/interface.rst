Treherne-OHT interface
======================

Software reaches the design through one AHB-Lite slave. Addresses with
bit 19 set hold three top registers in the AHB domain, and every other
address is a word of one partition, carried to it over the ring. Defects
leave as 32-bit event words on a valid and ready port, and the TAP starts
memory BIST and returns its result. Times are in core cycles unless a
clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized at the top
   * - ``slot<N>_valid``
     - in
     - 1
     - ``core_clk``
     - deframer word valid for partition N (0 to 7), at most 11 in any 12
       cycles
   * - ``slot<N>_sof``
     - in
     - 1
     - ``core_clk``
     - first payload word of an ODU4 frame, read only with valid
   * - ``slot<N>_data``
     - in
     - 128
     - ``core_clk``
     - payload word, byte 0 first in time
   * - ``slot<N>_dflag``
     - in
     - 16
     - ``core_clk``
     - GMP data flag for each byte
   * - ``slot<N>_mfas``, ``slot<N>_omfi``, ``slot<N>_psi``
     - in
     - 8 each
     - ``core_clk``
     - HO overhead of the frame, read only with ``slot<N>_sof``
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 32
     - ``core_clk``
     - defect event word, held while ``evt_ready`` is low
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - event accepted when valid and ready are both high
   * - ``ahb_hclk``, ``ahb_hresetn``
     - in
     - 1
     -
     - AHB clock and its synchronous reset, active low
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 20, 32, 1
     - ``ahb_hclk``
     - AHB-Lite slave inputs. Only ``ahb_htrans[1]`` is decoded, so SEQ
       is taken as NONSEQ and BUSY as IDLE.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``ahb_hclk``
     - AHB-Lite slave outputs, each from a flop. ``ahb_hrdata`` changes
       only at the end of a read.
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     - TAP inputs
   * - ``jtag_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - TAP output, changes on the falling edge. It has no enable and is
       driven low outside Shift-IR and Shift-DR, and after TRST*.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68 each
     - scan clocks
     - Chain ``8 p + c`` is chain ``c`` of partition ``p``, and chains 64
       to 67 are the top's own.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and synchronous reset (active low) from the top's
       synchronizer. It is low for at least two cycles, as the top's
       synchronizer gives it. The reset is registered at the edge, so words
       are taken from the second edge that samples it high, and outputs
       follow its fall one cycle later.
   * - ``part_id``
     - in
     - 3
     - partition number, tied at the top to the instance number
   * - ``slot_valid``, ``slot_sof``, ``slot_data``, ``slot_dflag``,
       ``slot_mfas``, ``slot_omfi``, ``slot_psi``
     - in
     - 1, 1, 128, 16, 8, 8, 8
     - deframer word, registered at the edge
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``,
       ``ring_in_error``, ``ring_in_part``, ``ring_in_addr``,
       ``ring_in_be``, ``ring_in_data``
     - in
     - 1, 1, 1, 1, 3, 14, 4, 32
     - ring word from the previous node, registered
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ring word to the next node, registered
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 32
     - partition event stream, registered, held while ``evt_ready`` is low
   * - ``evt_ready``
     - in
     - 1
     - event accepted
   * - ``bist_en``
     - in
     - 1
     - BIST run, synchronous to ``core_clk``, high for the whole run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 15
     - BIST result, registered, static from done until ``bist_en`` falls
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

AHB access
----------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Byte, halfword and word transfers must be aligned
to their size. A larger ``ahb_hsize``, an unaligned address and a top
address other than the three registers get a two-cycle ERROR response
with no wait state. A partition access that the node refuses, that no
node answers, or that meets the core domain in reset also ends with a
two-cycle ERROR. A write that ends with ERROR has no effect, except around
the start of a core reset (see Requests that meet).

The wait states below were measured in the top unit bench with the
partition RTL. They count the OKAY cycles with ``ahb_hreadyout`` low
before the response.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - response
   * - top register write
     - 0
     - OKAY, written at the end of the data phase
   * - top register read
     - 1
     - OKAY
   * - partition region 0
     - 15 to 17
     - OKAY, or ERROR
   * - partition region 1, partition idle
     - 18 to 19
     - OKAY, or ERROR
   * - partition region 2, partition idle
     - 17 to 18
     - OKAY, or ERROR
   * - size, alignment or top address error
     - 0
     - ERROR
   * - partition access while the core domain is in reset
     - at least 3
     - ERROR

A context access behind traffic also waits for a free pipeline cycle,
and a trace access for the trace queue. Only one partition access is in
flight at a time.

Top registers
-------------

These are in the AHB domain, reset by ``ahb_hresetn``, and take byte
enables.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x80000
     - TOP_ID
     - RO
     - ``32'h0A700100``
   * - 0x80004
     - TOP_SCRATCH
     - RW, 0
     - scratch register
   * - 0x80008
     - TOP_STATUS
     - RO
     - bit 0 is 1 while the ``core_rst_n`` pin is low, two to three
       ``ahb_hclk`` cycles late

A write to TOP_ID or TOP_STATUS is ignored with OKAY. A read that follows a
write to TOP_SCRATCH in its data phase returns the written value.

Partition registers
-------------------

Partition ``p`` word ``a`` is at ``ahb_haddr = {1'b0, p[2:0], a[13:0],
2'b00}``. Region 0 (``a[13:12] = 0``) holds partition registers, region 1
per-channel context and region 2 trace memory. Region 3 and every word
not listed give an ERROR response with no effect, and so does a read of a
write-only register or a write of a read-only one. A write of an RC
register is refused like that of an RO one. RW registers reset to
the value given on a core reset, and fields not listed read 0 and ignore
writes. An RC register returns its value and clears in the same access.
An increment in the cycle of the read-clear starts the new count, so none
is lost. Byte enables apply to RW registers and to TTI_EXP.

Region 0
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - description
   * - 0x000
     - ID
     - RO
     - ``{16'h0A70, 13'b0, part_id}``
   * - 0x002
     - FRAME_LEN
     - RW, 950
     - HO frame length in words for the frame length check, bits 11:0
   * - 0x003
     - MF_LEN
     - RW, 256
     - multiframe length in frames, bits 8:0, at least 82 for MSI
       acceptance
   * - 0x004
     - ROW_LEN
     - RW, 3824
     - LO row length in bytes, bits 11:0, at least 16 (not checked)
   * - 0x005
     - STATUS
     - RO
     - bit 0 ``dLOOMFI``, bit 1 ``dMSIM``, bit 2 SCHED_PEND, bit 3
       ``bist_en``
   * - 0x006
     - ECC_CORR_CNT
     - RC
     - entries with a corrected context error, 16 bits
   * - 0x007
     - ECC_UNCORR_CNT
     - RC
     - entries with an uncorrectable context error, 16 bits
   * - 0x008
     - SLIP_CNT
     - RC
     - slips, 16 bits
   * - 0x009
     - HO_FERR_CNT
     - RC
     - HO frame length errors, 16 bits
   * - 0x00A
     - EVT_COAL_CNT
     - RC
     - events that did not get their own FIFO word (up to 5 a cycle), 16
       bits
   * - 0x00B
     - ERR_INJ
     - RW, 0
     - bits 5:0 bit A, 6 flip A, 13:8 bit B, 14 flip B, 22:16 address XOR
       mask, 25:24 context row (3 selects none), 31 arm
   * - 0x00C
     - PERF_WORDS
     - RO
     - 16-byte slot words that leave the demultiplexer (provisioned slots
       only), counted up to the last whole 12-cycle period, snapshot, 32
       bits
   * - 0x00D
     - PERF_PERIODS
     - RO
     - whole 12-cycle periods since the first slot word, snapshot, 32 bits
   * - 0x00E
     - PERF_SNAP
     - WO
     - any write copies the two live counts into the snapshot one cycle
       later
   * - 0x010 to 0x012
     - MSIM
     - RO
     - slot mismatch bits, slot ``32 w + i`` in bit ``i`` (word 0x012
       holds slots 64 to 79 in bits 15:0)
   * - 0x100 to 0x14F
     - SLOT_MAP[s]
     - RW, 0
     - bits 6:0 channel, bit 7 valid
   * - 0x200 to 0x213
     - MSI
     - RO
     - accepted MSI of slots ``4 w`` to ``4 w + 3``, slot ``4 w + k`` in
       byte ``k``

The ERR_INJ arm bit clears when the pipeline applies the injection,
unless a write of byte 3 in the same cycle arms it again. When A equals B
and both flip bits are set, that bit is flipped once. The 16-bit
counters saturate at 0xFFFF and the performance counters at 2^32 - 1. The
live performance counts start with the first slot word after reset and
stop while the partition's root clock gate is closed, which happens 256
cycles after the last slot word of an idle partition.

A SLOT_MAP write changes the entry only with byte 0 enabled, and a write
without byte 0 is answered OKAY and changes nothing. A write with byte 0
enabled, the valid bit set and a channel above 79 is refused, and so is
every SLOT_MAP write while ``bist_en`` is high. An accepted write with byte 0
and the valid bit set also clears the channel's context, its trace state
and its event state, even if the channel was already provisioned on other
slots, and its ring answer leaves only after the clear. If the clear
changes the channel's event state, a STATE event with the cleared state
follows the channel's earlier events, and it can leave before the write's
response. A write that clears the valid bit clears nothing. The new map
reaches the write side of the demultiplexer at a block end after the
schedule build, and the read side one block later. ``STATUS.SCHED_PEND``
is high until then, and from reset until the first schedule build has
finished.

Region 1
~~~~~~~~

Per-channel registers are at word ``0x1000 | c << 3 | f`` for channel
``c`` from 0 to 79. Writes, ``f`` from 4 to 7, channels above 79 and any
access while ``bist_en`` is high give an ERROR response.

.. list-table::
   :header-rows: 1

   * - f
     - name
     - access
     - description
   * - 0
     - CH_STATUS
     - RO
     - bit 0 ``dLOF``, bit 1 ``dBDI``, bits 4:2 accepted STAT, bits 9:8
       alignment state (0 SEARCH, 1 CONFIRM, 2 IN_FRAME). Bit 5
       (``dTIM``) and bit 6 (ECC) read 0.
   * - 1
     - CH_BIP_CNT
     - RC
     - BIP-8 bit errors, 16 bits
   * - 2
     - CH_BEI_CNT
     - RC
     - BEI count, 16 bits
   * - 3
     - CH_POS
     - RO
     - position of the next stream byte, ``row * ROW_LEN + column``, 14
       bits, meaningful outside SEARCH

Region 1 accesses are operations in the context pipeline, with the
ordering given below. A channel that was not cleared since power-up or
since BIST normally holds an uncorrectable context. A read of it returns
the cleared context, clears the channel's context, adds one to
ECC_UNCORR_CNT and raises an ECC event.

Region 2
~~~~~~~~

Trace memory is at word ``0x2000 | c << 5 | w`` for channel ``c`` from 0
to 79. Words 24 to 31, channels above 79, writes to words 0 to 15 and any
access while ``bist_en`` is high give an ERROR response.

.. list-table::
   :header-rows: 1

   * - w
     - name
     - access
     - description
   * - 0 to 15
     - TTI_ACC
     - RO
     - accepted TTI bytes ``4 w`` to ``4 w + 3``, byte ``4 w + k`` in bits
       ``8 k + 7`` to ``8 k``
   * - 16 to 23
     - TTI_EXP
     - RW with byte enables, 0
     - expected SAPI and DAPI bytes ``4 (w - 16)`` to ``4 (w - 16) + 3``,
       in the same byte order

Trace memory is cleared to zero only by a core reset. A channel clear
leaves TTI_EXP as it was, and TTI_ACC is undefined until the channel's
next acceptance.

Event word
----------

``evt_data`` is ``{partition[2:0], channel[6:0], code[5:0], 9'b0,
value[6:0]}``, and channel 127 is the partition. The codes and the state
values are given in the Treherne-OHT specification, section Events.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - region 1 operation and channel words of the same channel
     - The pipeline orders them. The operation enters in the first cycle
       with no channel word at the pipeline input, sees every word that
       entered before it and none after. A read-clear behind a word
       returns the count that includes it and loses nothing after it.
   * - the register slot
     - Channel words always go first, and an operation takes only a cycle
       without one, so they never collide. Only one operation is in
       flight, because the ring carries one request at a time. Under the
       input contract a free cycle comes within 12 cycles.
   * - SLOT_MAP write and traffic of the channel
     - The clear rides the pipeline as an operation. Words ahead of it are
       processed and then overwritten, and words behind it start from the
       cleared context. Trace bytes and TIM events of the channel that
       are queued at the clear are dropped. Events already in the event
       queues still leave, and a STATE event with the cleared state
       follows them. An event of the channel in the cycle of the clear is
       applied after it.
   * - ROW_LEN write and traffic
     - Each channel word is placed with the length in force when it
       reaches the update stage of the context pipeline. A channel keeps
       its row and column across a change, so a longer row extends the
       row in progress and a channel in frame stays in frame.
   * - two SLOT_MAP writes during one schedule build
     - The build restarts, and the schedule that takes effect holds both.
   * - trace queue and a ring access to the same trace SRAM
     - The queue has priority in every cycle that is not the write half
       of a read-modify-write. The ring access takes the next cycle in
       which no update is staged or ready to start, and may wait for every
       update queued or arriving meanwhile (40 cycles for a full queue).
       Each update and each TTI_EXP write is a whole read-modify-write, so
       neither loses the other's bytes in a shared row.
   * - ring access to trace memory after a core reset
     - It waits for the zero sweep, so the first answer comes about 242
       cycles after the reset.
   * - ERR_INJ write and the pipeline applying the old injection
     - A write of byte 3 in that cycle wins and arms the new injection.
   * - RC read and an increment in the same cycle
     - The read returns the old count and the increment starts the new
       count.
   * - AHB access while the core domain is in reset
     - Partition accesses end with ERROR after at least 3 wait states,
       and top registers work as usual.
   * - AHB access while the core side is still busy with an earlier
       request (after an AHB reset or an abort)
     - The access waits with ``ahb_hreadyout`` low until busy falls, and
       then runs.
   * - AHB access in the first cycle after ``ahb_hresetn`` rises
     - It is performed, after the hold-off and after the request dropped
       by the reset has completed in the core domain. The
       dropped request's response is discarded.
   * - AHB access in the first cycle after the ``core_rst_n`` pin rises
     - It is performed and ends with OKAY.
   * - AHB partition access that overlaps the start of a core reset
     - It ends with ERROR or OKAY. Its effect on the partition is that of
       one access after the reset.
   * - TAP in the first TCK cycle after ``jtag_trst_n`` rises
     - The controller starts from Test-Logic-Reset with IDCODE in the
       instruction register. A DR scan from there returns
       ``32'h10A70001``.
   * - slot words in the first cycles after a core reset
     - They are taken from the second edge that samples the partition's
       ``core_rst_n`` high, which at the top is the fifth ``core_clk``
       edge after the ``core_rst_n`` pin rises (the sixth when the rise
       comes too close to the first edge). A word at an earlier edge is
       lost, ``slot_sof`` included. Nothing is written until the first
       ``slot_sof``, and a release in mid-frame raises no slip and no
       frame error.
   * - events while ``evt_ready`` is low
     - ``evt_valid`` and ``evt_data`` hold. The top takes exactly 32 more
       events (16 in its FIFO, 2 for each partition), then each partition
       fills its own FIFO and output register and turns the rest into
       pending bits. Nothing is lost, and
       once ready returns every channel's last event carries its final
       state.
   * - events of several partitions in one cycle
     - They are taken round robin, and each partition's order is kept.
   * - ``bist_en`` rising under traffic
     - The slot map clears and the reader flushes. The demultiplexer
       ignores slot words, while the HO frame check and the multiframe
       unit go on. Regions 1 and 2 and SLOT_MAP writes are refused with
       ERROR, and other region 0 accesses are served. The map clear can
       change ``dMSIM`` and raise an MSIM event.
   * - ``bist_en`` falling
     - Done and fail clear one cycle later and the SRAMs return to the
       functional ports. Writing resumes at the next ``slot_sof``, and
       channels must be provisioned again.
   * - core reset during a BIST run
     - The run stops, and starts again from the beginning when the reset
       ends, because the request in the TCK domain is still set.
   * - TRST* during a BIST run, TCK running or stopped
     - ``bist_en`` falls and the run stops as above.
