Treherne-OHT specification
==========================

Treherne-OHT terminates the low-order ODU overhead of an 800G OTN
multiplexing switch. One partition, ``oht_part``, monitors the low-order
ODUs carried in the 80 tributary slots of one ODU4. The top level,
``oht_top``, places eight partitions and holds the AHB-Lite register port,
the provisioning and status ring, the defect event output and the IEEE
1149.1 TAP with memory BIST. The process is ASAP7 and the core clock runs
at 900 MHz.

This document is the functional specification. Ports and registers, with
the outcome of colliding requests, are in the interface document. Byte
``b`` of a 128-bit word is bits ``[8b+7:8b]`` and byte 0 is the first in
time. Flag bit ``b`` belongs to byte ``b``. All counters saturate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - partitions, ring master, event merger, BIST
   * - ``ahb_hclk``
     - 500 MHz (2.0 ns)
     - AHB-Lite slave and its side of the crossing
   * - ``jtag_tck``
     - 50 MHz (20 ns)
     - TAP controller and its registers

The three clocks are asynchronous to each other. The core rate follows
from the ODU4 payload: 818.7 M words/s of 128 bits, plus one cycle in
twelve for register access, needs at least 893 MHz.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - effect of this reset alone
   * - ``core_rst_n``
     - asynchronous assertion, synchronized release at the top; a
       synchronous reset inside each partition
     - Partitions and all core-side top logic return to their reset
       state. The AHB slave answers every access to a partition with an
       ERROR response, ``evt_valid`` is low, slot words are ignored and
       ``MBIST_RESULT`` reads not done.
   * - ``ahb_hresetn``
     - synchronous to ``ahb_hclk`` (AMBA releases it synchronously), used
       directly
     - The AHB slave returns to idle. A request already handed to the
       core domain completes there and its response is dropped. The next
       access waits with ``ahb_hreadyout`` low until the core side is no
       longer busy.
   * - ``jtag_trst_n``
     - asynchronous, on the TAP controller, instruction register and
       BIST request flop
     - The TAP goes to Test-Logic-Reset, ``bist_en`` falls and every SRAM
       returns to its functional port.

Every flop has a synchronous reset or none, except the TAP flops named
above and the reset synchronizer, which use asynchronous-reset flops
behind a wrapper and stay out of the scan chains.

Partition
---------

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - slot input
     - ``oht_slot_in``
     - registers the deframer word, counts HO frame length errors
   * - multiframe
     - ``oht_mfu``
     - MFAS and OMFI tracking, MSI acceptance and mismatch
   * - slot demultiplexer
     - ``oht_sdm``
     - corner turn through eight 64x64 two-port SRAMs, read schedule
   * - channel reorder
     - ``oht_cro``
     - turns a channel's slot words into consecutive channel bytes
   * - context pipeline
     - ``oht_ctx``
     - per-channel context in three 128x64 two-port SRAMs, forwarding
   * - overhead processor
     - ``oht_ohp``
     - FAS, BIP-8, BEI, BDI, STAT and TTI decode inside the pipeline
   * - trace unit
     - ``oht_ttu``
     - accepted, candidate and expected TTI in four 256x128 SRAMs
   * - event queue
     - ``oht_evq``
     - channel state table, pending bits, event FIFO
   * - provisioning and ring node
     - ``oht_prov``, ``oht_ring_node``
     - slot map, partition registers, register access
   * - BIST engine
     - ``oht_bist``
     - March C- on the 15 macros

The HO deframer delivers one 128-bit payload word per valid cycle, with
no backpressure, and at most 11 valid words in any 12 cycles. The word
with ``slot_sof`` is the first payload word of an ODU4 frame and carries
that frame's MFAS, OMFI and PSI bytes. Byte ``i`` of a frame's payload
belongs to tributary slot ``i mod 80``. A frame has ``FRAME_LEN`` words
(950 in service, a whole number of 5-word groups).

Input and HO frame check
~~~~~~~~~~~~~~~~~~~~~~~~

All slot inputs are registered at the partition edge. A word counter
counts valid words from each ``slot_sof``. A ``slot_sof`` that arrives when
the counter is not equal to ``FRAME_LEN``, except the first after reset,
and a counter that passes ``FRAME_LEN`` with no ``slot_sof``, each add one
to ``HO_FERR_CNT``. Nothing else depends on this check.

Multiframe unit
~~~~~~~~~~~~~~~

At each ``slot_sof`` the unit compares ``slot_mfas`` with the previous
value plus one, modulo ``MF_LEN`` (256 in service), and ``slot_omfi`` with
the previous value plus one, modulo 80. A frame in which either fails is
a multiframe error. ``dLOOMFI`` is set after three consecutive multiframe
errors and cleared after two consecutive good frames. It is set after
reset.

The PSI byte of the frame with MFAS ``m`` is PSI[m]. PSI[2] to PSI[81]
are the MSI bytes of slots 0 to 79, each ``{occupied, port[6:0]}``. The
unit writes each MSI byte into a candidate table and compares it with the
byte that it replaces. A multiframe (MFAS 2 to 81 all received while
``dLOOMFI`` is clear) in which no byte changed increments a persistence
count, and any change resets the count to zero. When the count reaches
two, that is three identical multiframes, the candidate becomes the
accepted MSI, and the count stays at two while the MSI is unchanged.

A slot mismatches when its accepted MSI byte differs from the byte that
its slot map entry implies: ``{1, channel}`` for a provisioned slot and
``8'h00`` otherwise. ``dMSIM`` is the OR of the mismatches of all slots,
evaluated only after an MSI has been accepted. Changes of ``dLOOMFI`` and
``dMSIM`` raise partition events.

Slot demultiplexer
~~~~~~~~~~~~~~~~~~

A free-running block counter ``k`` (0 to 79) counts valid words. It starts
at the first ``slot_sof`` after reset and nothing is written before that.
Word ``k`` carries, in byte ``b``, byte ``m = k div 5`` of slot ``s =
16 (k mod 5) + b``. A block of 80 words thus gives each slot 16 bytes.
Because 950 words are a whole number of 5-word groups, every in-service
``slot_sof`` arrives with ``k mod 5 = 0``.

A bank row holds two bytes of each of four slots (a slot quad). Slot quad
``q = s div 4`` and byte pair ``p = m div 2`` go to bank ``(q + p) mod 8``,
at row ``20 w + q``, where ``w`` is the buffer (0 or 1) of the block. In
the row, slot ``s mod 4`` and byte ``m mod 2`` give byte ``2 (s mod 4) +
(m mod 2)``. The four quads of one word fall in four distinct banks, and
the eight pairs of one quad fall in eight distinct banks, so one read of
all eight banks at row ``20 w + q`` yields the four slot words of quad
``q``. Each valid input word writes four rows, byte masked, through the
write rotator. Two buffers use 40 of the 64 rows of each bank.

The GMP data flags do not go through the banks. A slot's 16 flags of a
block are written into one of two 1,280-bit flag arrays (one per buffer),
clock gated by buffer, and read beside the slot's data. Reading the flags
from the banks would need a second read of every bank for each slot word
when channels are not in slot order, which the read ports can't serve.

Only provisioned slots are written: quad write enables and byte masks come
from the slot map snapshot of the block.

The read side works one block behind the write side. For each valid input
word it emits at most one slot word, taken from the read schedule of the
block, so it finishes a block exactly when the next one is written and
can't overrun in service. The read schedule lists the provisioned slots in
channel order, and within a channel in increasing slot order, with each
entry's channel, its index ``r`` within the channel and the channel's slot
count ``n``. Only provisioned slots are read.

The schedule is rebuilt by a sequential builder whenever the slot map
changes: one cycle per channel to find its slots, and one cycle per slot
to append it, so at most 160 cycles. A finished schedule and its slot mask
take effect on the write side at the next block boundary, and on the read
side one block later, so that a block is always read with the schedule
that wrote it. ``STATUS.SCHED_PEND`` is high from a map write until the
read side uses the new schedule.

A ``slot_sof`` with ``k mod 5`` not 0 is a slip. The partition raises a
slip event, adds one to ``SLIP_CNT``, stops the reader, flushes the channel
reorder stage, discards both buffers and restarts the block counter at 0
with the slip word. The channels lose the data of up to two blocks, so
their frame alignment will normally be lost and found again. Nothing that
was in flight is passed on half-written.

Channel reorder
~~~~~~~~~~~~~~~

G.709 interleaves a channel of ``n`` slots byte by byte across its slots,
so byte ``j`` of its ``r``-th slot word is channel byte ``j n + r``. The
reorder stage collects the ``n`` slot words of a channel, which arrive
consecutively in schedule order, and emits ``n`` channel words of 16
consecutive channel bytes with their flags, in order. It uses two
buffers of eight slot words, so that one slot word can enter every cycle.
Every word, ``n = 1`` included, leaves the stage with the same fixed
latency relative to the slot word that takes its place, so the output
has the input's valid pattern delayed and register slots stay where they
were.

Low-order ODU processing
~~~~~~~~~~~~~~~~~~~~~~~~

A channel's ODU stream is the sequence of its channel bytes whose flags
are set, in order. Bytes with a clear flag are stuff and are skipped. An
LO ODU frame has four rows of ``ROW_LEN`` bytes (3824 in service), and the
position ``P`` of a byte runs from 0 to ``4 ROW_LEN - 1``, with row
``P div ROW_LEN`` and column ``P mod ROW_LEN`` (column 0 is G.709's
column 1).

.. list-table::
   :header-rows: 1

   * - field
     - row
     - column
   * - FAS (``F6 F6 F6 28 28 28``)
     - 0
     - 0 to 5
   * - MFAS
     - 0
     - 6
   * - PM TTI byte
     - 2
     - 9
   * - PM BIP-8
     - 2
     - 10
   * - PM byte 3 (BEI[7:4], BDI[3], STAT[2:0])
     - 2
     - 11
   * - OPU area, covered by BIP-8
     - 0 to 3
     - 14 to ``ROW_LEN - 1``

Frame alignment has three states. In SEARCH, the channel looks for the six
FAS bytes at any place in its stream, across word boundaries. A hit makes
the next byte position 6 and moves the channel to CONFIRM. In CONFIRM,
the next FAS (positions 0 to 5 of the next frame) either matches, which
moves the channel to IN_FRAME, or does not, which returns it to SEARCH.
In IN_FRAME, a frame whose six FAS bytes do not all match adds one to a
miss count, a frame whose FAS matches clears it, and five consecutive
misses return the channel to SEARCH. ``dLOF`` is high in SEARCH and
CONFIRM. A cleared context is in SEARCH.

While in IN_FRAME the overhead is processed:

- BIP-8 is the even parity of each bit position over the OPU area of a
  frame. The BIP-8 byte received in frame ``i + 2`` is compared with the
  value computed over frame ``i``, and the number of differing bits is
  added to ``BIP_CNT``. The first two frames after entering IN_FRAME are
  not compared.
- BEI values 0 to 8 are added to ``BEI_CNT``; values 9 to 15 count as 0.
- ``dBDI`` is set after BDI is 1 in five consecutive frames and cleared
  after it is 0 in five consecutive frames.
- STAT is accepted when the same value is received in three consecutive
  frames. The accepted value is 0 in a cleared context.
- The PM TTI byte of the frame whose MFAS is ``m`` is TTI byte ``m mod
  64``, and it is passed to the trace unit.

Leaving IN_FRAME keeps the counters, ``dBDI`` and STAT as they are.

Context pipeline
~~~~~~~~~~~~~~~~

The context of a channel is three 56-bit rows, each held in its own
128x64 two-port SRAM at address ``channel``. Each SRAM word is 56 data
bits and 8 check bits. The pipeline takes one channel word, or in a cycle
without one, one register operation, per cycle. Its stages are map
lookup and flag count, context read, SEC-DED check and correction,
update, overhead decode and encode, and write back. ``FWD_DEPTH`` (3 to 6,
default 4) is the number of pipeline stages from the context read to the
write back. Each value is a complete pipeline that merges or splits the
check, decode and encode stages. The forwarding window covers exactly the
stages in flight, and a read in the same cycle as the write of the same
row is forwarded too. The stage list for each value is part of the
pipeline's design notes below.

Every context field is written by exactly one stage, and each such stage
takes the field from the newest matching entry in the later stages and the
write back. There are two one-cycle loops.

- Update loop: the position add, the wrap at ``4 ROW_LEN`` and the
  forwarding select. Both the wrapped and the unwrapped sums are formed in
  parallel and the sign selects. A FAS hit found in SEARCH is an input of
  this loop, which alone writes the position, so a hit in any word of a
  multi-slot channel survives the words behind it.
- Decode loop: BIP-8 accumulation and history, BEI count, BDI and STAT
  persistence, alignment state and miss count, BIP count.

The FAS search looks at the channel's last five stream bytes (kept in the
context and forwarded in their own loop) followed by the word's data
bytes, in a stage ahead of the update loop.

Forwarding selects come from channel compares made one stage earlier, so
they leave registers.

SEC-DED
~~~~~~~

The check bits cover the 56 data bits and the 7-bit row address (the
channel). In the parity-check matrix, data bit ``i`` has the ``i``-th
8-bit column of weight three in increasing numeric order, check bit ``j``
has column ``1 << j``, and address bit ``a`` has column ``3 << a``.
Address columns have even weight and are linearly independent, so any
nonzero address error gives a nonzero syndrome of even weight. A syndrome
of odd weight that matches a column is corrected, written back corrected
and counted in ``ECC_CORR_CNT``. Any other nonzero syndrome is
uncorrectable: the pipeline writes back the cleared context of all three
rows, adds one to ``ECC_UNCORR_CNT`` and raises an ECC event for the
channel. An uncorrectable error is thus never silent.

``ERR_INJ`` arms a one-shot injection at the next write of the selected
row (of any channel): it flips up to two codeword bits, or encodes the
check bits with an address XOR mask, and then clears its arm bit.

Register operations
~~~~~~~~~~~~~~~~~~~

Per-channel register reads, read-clears of the counters and the context
clear that provisioning makes all ride the pipeline as operations in a
cycle with no channel word. They see forwarded values and are seen by
later words, so a read-clear right behind a channel word returns the
count that includes that word, and loses nothing after it.

Trace unit
~~~~~~~~~~

Channel ``c`` lives in trace SRAM ``c mod 4``, at rows ``12 (c div 4)`` to
``12 (c div 4) + 11`` (240 of 256 rows). The rows hold two TTI buffers X
and Y (64 bytes each) and the expected SAPI and DAPI (32 bytes):

.. list-table::
   :header-rows: 1

   * - rows
     - bytes of a row
   * - 0 to 7 (TTI index ``4 r`` to ``4 r + 3``)
     - ``X[i]``, ``Y[i]``, ``E[i]`` for the four indices, byte
       ``4 (i mod 4) + 0, 1, 2``; byte ``4 (i mod 4) + 3`` is 0
   * - 8 to 11 (TTI index ``32 + 8 (r - 8)`` to ``+ 7``)
     - ``X[i]`` in byte ``2 (i mod 8)``, ``Y[i]`` in byte ``2 (i mod 8) + 1``

A per-channel state in flops holds the accepted-buffer pointer, a
changed bit, a TIM bit for the current multiframe, a persistence count
and ``dTIM``. Each TTI byte from the pipeline enters a queue for its SRAM
(one entry per channel, 20 entries; a newer byte for a channel that is
still queued replaces the older one) and is written by read-modify-write,
one update per two cycles per SRAM. The update writes the byte into the
candidate buffer (the one the pointer does not select). It sets the
changed bit if the byte differs from the byte last received at its index,
which is the candidate byte, or the accepted byte in the first multiframe
after a swap. For index 0 to 31 it sets the TIM bit if the byte differs
from the expected byte.

At index 63 the multiframe closes. The first close after a reset or a
clear only starts the count at 0. Otherwise a change clears the count and
a multiframe with no change raises it, to at most two. When it rises from
one to two (three identical multiframes) the pointer swaps, so the
candidate becomes the accepted TTI. At every close with no change that
leaves the count at two, ``dTIM`` takes the multiframe's TIM bit, so a
change of the expected TTI on a stable channel shows. A change of
``dTIM`` raises a TIM event. The changed and TIM bits clear at each index
0, and one channel's bytes must be at least 3 cycles apart, which any
``ROW_LEN`` of 12 or more gives.

After a core reset the unit writes zeros to rows 0 to 239 (240 cycles),
and updates and ring accesses wait for it.

Ring reads of accepted TTI and ring reads and writes of expected TTI take
the SRAM port in cycles that the queue leaves free. An expected TTI write
is a read-modify-write that changes only the enabled bytes.

Events
~~~~~~

An event word is ``{partition[2:0], channel[6:0], code[5:0],
value[15:0]}``. Channel 127 stands for the partition. Channel events
carry the channel's whole defect state in the value, and partition events
the partition's.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - raised when
   * - 0x01
     - LOF
     - ``dLOF`` changes
   * - 0x02
     - BDI
     - ``dBDI`` changes
   * - 0x03
     - STAT
     - the accepted STAT changes
   * - 0x04
     - TIM
     - ``dTIM`` changes
   * - 0x05
     - ECC
     - an uncorrectable context error
   * - 0x06
     - STATE
     - a pending channel or partition reports its current state
   * - 0x10
     - MSIM
     - ``dMSIM`` changes (channel 127)
   * - 0x11
     - SLIP
     - a slip (channel 127)
   * - 0x12
     - LOOMFI
     - ``dLOOMFI`` changes (channel 127)

Channel state value: bit 0 ``dLOF``, bit 1 ``dBDI``, bits 4:2 accepted
STAT, bit 5 ``dTIM``, bit 6 ECC (an uncorrectable error not yet reported).
Partition state value: bit 0 ``dLOOMFI``, bit 1 ``dMSIM``, bit 2 SLIP (a
slip not yet reported). Other bits are 0.

The event queue keeps each channel's state and the partition's state in
flops, updated by every event. An event enters the 16-entry FIFO if there
is room and no other event takes the FIFO's one write in that cycle.
Otherwise its channel's pending bit (or the partition's) is set and the
coalesce count rises. When there is room and no new event, the lowest
pending channel after the last one served sends a STATE event with its
current state. The ECC and SLIP bits clear when an event that carries them
enters the FIFO. A burst is therefore delayed and coalesced, never lost,
and the last event of every channel carries its final state. A cleared
channel has state ``dLOF = 1`` and all else 0.

BIST
~~~~

``bist_en`` rising clears the slot map, so nothing is read or reported
from the contexts that BIST overwrites, and starts March C- on all 15
macros at once: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), with
all-zero and all-one words. ``bist_done`` rises at the end, and
``bist_fail`` has one bit per macro (banks 0 to 7 in bits 0 to 7, context
SRAMs 0 to 2 in bits 8 to 10, trace SRAMs 0 to 3 in bits 11 to 14). Both
stay static until ``bist_en`` falls, which clears them and returns the
SRAMs to the functional port. Channels must be provisioned again after
BIST.

Macro models
~~~~~~~~~~~~

The project's own models of ``fakeregfile_64x64``, ``fakeregfile_128x64``
and ``fakeram_256x128`` use the LEF pin names. A two-port read of the row
that is written in the same cycle returns the old data. The single-port
macro's ``rd_out`` keeps its value on a write cycle and on a cycle with
``ce_in`` low. Writes replace the masked bits.

Clock gating
~~~~~~~~~~~~

A root gate at the partition's clock entry leaves only the ring node, the
activity detector and the BIST start logic running. Its enable is the
reset, ``bist_en``, any provisioned slot, a slot word in the last 256
cycles, or a ring or register operation in progress. Branch gates serve
each unit, leaf gates each register bank with an enable, and one gate
serves each SRAM clock pin, enabled only by an access on that port. Every
gate has ``scan_en`` as its test enable, every enable includes the reset,
and the branch gates above the SRAM wrappers include ``bist_en``.

Top
---

AHB-Lite slave
~~~~~~~~~~~~~~

The slave on ``ahb_hclk`` decodes ``ahb_haddr[19:0]``. With bit 19 set it
reaches the top registers in the AHB domain. Otherwise bits 18 to 16 name
the partition and bits 15 to 2 the partition's word address, and the
access crosses to ``core_clk`` by a request and acknowledge handshake
through two-flop synchronizers. The slave holds ``ahb_hreadyout`` low until
the response returns and gives a two-cycle ERROR response for an access
that the partition refuses, one that no partition answers, and any access
to a partition while the core domain is in reset. Byte enables come from
``ahb_hsize`` and ``ahb_haddr[1:0]``.

The core side shows a synchronized busy level, set while it holds a
request. The AHB side raises a new request only while busy is low. After
``ahb_hresetn`` the busy synchronizer starts at 1, and the slave loads no
payload and raises no request until a request raised before the reset
must have become visible as busy (four ``ahb_hclk`` cycles after reset
with the 2.0 ns and 1.111 ns periods), so the old request completes in
the core domain, its response is dropped, and the new access waits.

Ring
~~~~

The ring master on ``core_clk`` sends one request at a time around the
ring in the order top, P3, P2, P1, P0, P4, P5, P6, P7, top. A ring word is
57 bits: valid, write, done, error, partition[2:0], address[13:0], byte
enables[3:0] and data[31:0]. Each node registers the word. The addressed
node holds it (sending nothing) while it performs the access, then sends
it on with done set, and with error set for a refused access or read data
in place of the data. A word that returns with done clear was answered by
no node.

Event merger
~~~~~~~~~~~~

The merger takes each partition's event stream (valid and ready),
arbitrates round robin and queues into a 16-entry output FIFO that drives
``evt_valid``, ``evt_data`` and ``evt_ready``. The top adds no events of
its own.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0x1 (loaded in Test-Logic-Reset)
     - 32 bits, ``32'h10A70001``; the manufacturer field is zero until
       integration assigns one
   * - MBIST_START
     - 0x8
     - 1 bit; Update-DR loads the BIST request flop
   * - MBIST_RESULT
     - 0x9
     - 128 bits captured at Capture-DR; bits ``16 p + 14`` to ``16 p`` are
       partition ``p``'s ``bist_fail`` and bit ``16 p + 15`` its done
   * - BYPASS
     - 0xF and every other code
     - 1 bit

The request flop drives ``bist_en``, synchronized into ``core_clk`` and
sent to every partition. Each partition's done is synchronized into
``jtag_tck`` before the capture, and its fail bits are static once done
is set. While the core domain is in reset the captured done bits are 0.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_en = 0``
     - all three at their periods
   * - ``shift``
     - ``scan_en = 1``, ``test_mode = 1``
     - every scan clock at 10 ns
   * - ``mbist``
     - ``bist_en = 1``, ``scan_en = 0``, ``test_mode = 0``
     - all three at their periods

Scan is full and muxed. Each partition has eight chains of equal length,
within one flop, stitched by location after global placement, and wired
straight to top ports. The top's own flops form chains of the same
length. ``test_mode`` bypasses the reset synchronizer and holds every SRAM
access off.
