Treherne-OHT specification
==========================

Treherne-OHT terminates the low-order ODU overhead of an 800G OTN
multiplexing switch. One partition, ``oht_part``, monitors the low-order
ODUs carried in the 80 tributary slots of one ODU4. The top level,
``oht_top``, places eight partitions and holds the AHB-Lite register port,
the provisioning and status ring, the defect event output and the IEEE
1149.1 TAP with memory BIST. The process is ASAP7 and the core clock runs
at 900 MHz.

Ports and registers, with the outcome of colliding requests, are in the
Treherne-OHT interface. Byte ``b`` of a 128-bit word is bits ``[8b+7:8b]``
and byte 0 is the first in time. Flag bit ``b`` belongs to byte ``b``.
All counters saturate. Cycle counts are core cycles unless a clock is
named.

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

The three clocks are asynchronous to each other. The ODU4 payload of
818.7 M words/s of 128 bits, plus one cycle in twelve for register
access, needs at least 893 MHz, which sets the core rate.

A reset of one domain resets that domain alone, and no port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - kind
     - effect of this reset alone
   * - ``core_rst_n``
     - asynchronous assertion and two-flop release at the top, then a
       synchronous reset inside each partition
     - Partitions and all core-side top logic return to their reset
       state. The AHB slave answers every access to a partition with an
       ERROR response, ``evt_valid`` is low, slot words are ignored and
       ``MBIST_RESULT`` reads not done.
   * - ``ahb_hresetn``
     - synchronous to ``ahb_hclk`` (AMBA releases it synchronously), used
       directly
     - The AHB slave returns to idle and TOP_SCRATCH to 0. A request
       already handed to the core domain completes there and its response
       is dropped. The next access waits with ``ahb_hreadyout`` low until
       the core side is no longer busy.
   * - ``jtag_trst_n``
     - asynchronous, on the TAP controller, instruction register, BIST
       request flop and TDO flop
     - The TAP goes to Test-Logic-Reset, ``bist_en`` falls at the
       partitions' pins three core cycles later even with TCK stopped, and every SRAM returns to its
       functional port.

Every flop has a synchronous reset or none, except the TAP flops named
above and the two reset synchronizer stages, which use asynchronous-reset
flops behind the ``oht_areg`` wrapper and stay out of the scan chains.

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
     - BIP-8, BEI, BDI, STAT and TTI decode inside the pipeline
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
adds one to ``HO_FERR_CNT``. A valid word that would pass ``FRAME_LEN``
with no ``slot_sof`` also adds one, and the count restarts there as if the
word had carried ``slot_sof``. A missing ``slot_sof`` thus costs one
error, and a frame that is a few words too long costs two. Nothing else
depends on this check.

Multiframe unit
~~~~~~~~~~~~~~~

At each ``slot_sof`` the unit compares ``slot_mfas`` with the previous
value plus one, modulo ``MF_LEN`` (256 in service), and ``slot_omfi`` with
the previous value plus one, modulo 80. A frame in which either fails is
a multiframe error, and so is the first frame after reset. ``dLOOMFI`` is
set after three consecutive multiframe errors and cleared after two
consecutive good frames. It is set after reset.

The PSI byte of the frame with MFAS ``m`` is PSI[m]. PSI[2] to PSI[81]
are the MSI bytes of slots 0 to 79, each ``{occupied, port[6:0]}``. The
unit writes each MSI byte of a good frame after which ``dLOOMFI`` is
clear into a candidate table and compares it with the byte that it
replaces. A changed byte resets a persistence count to zero at once. A
multiframe whose 80 MSI frames were all good in sequence, with no byte
changed, increments the count, and the first such multiframe after reset
counts as changed. When the count reaches two, that is three identical
multiframes, the candidate becomes the accepted MSI, and the count stays
at two while the MSI is unchanged. ``MF_LEN`` must be at least 82 for an
MSI to be accepted.

A slot mismatches when its accepted MSI byte differs from the byte that
its slot map entry implies, which is ``{1, channel}`` for a provisioned
slot and ``8'h00`` otherwise. ``dMSIM`` is the OR of the mismatches of all
slots, evaluated only after an MSI has been accepted, and follows a map
change in the next cycle. Changes of ``dLOOMFI`` and ``dMSIM`` raise partition
events.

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

Only provisioned slots are written. Quad write enables and byte masks come
from the write mask of the schedule in force, and an input word with no
provisioned slot loads no data at all. The slot input registers already
skip such a word and zero the bytes of slots that are not provisioned,
so that neither they nor the hold buffers ahead of them follow the unused
payload. The flags of those slots are set, the usual value of a GMP data
flag, so that the flag arrays' inputs keep still between words. The demultiplexer gives them the provisioned
slots of the next word's group. They keep every byte before the first
``slot_sof``, during BIST, while a schedule is pending, and whenever
``slot_sof`` is set, since that word may restart the count at group 0.

The read side works one block behind the write side. For each valid input
word it emits at most one slot word, taken from the read schedule of the
block, so it finishes a block exactly when the next one is written and
can't overrun in service. The last read of a block reaches the macros no
later than the first write of the block that reuses its buffer, and the
first read of a block comes after its last write, so the two buffers never
collide with any valid pattern.

Read schedule
~~~~~~~~~~~~~

The read schedule lists the provisioned slots in increasing channel
order, and within a channel in increasing slot order. Each entry holds the
channel, the slot and the channel's slot count ``n``. The index ``r`` of a
slot within its channel is counted on the read side. A channel mapped to
more than eight slots keeps its lowest eight, which is all the reorder
stage can hold. Its other slots are neither written nor read.

A sequential builder makes the schedule after reset and after every map
change, and a map change during a build restarts it. It takes one cycle
per channel number (0 to 79) and one per scheduled slot, plus a start and
an end cycle, so at most 162 cycles. A finished schedule takes effect on
the write side at the next block end, and on the read side at the block
end after that, so that a block is always read with the schedule that
wrote it. With no block in progress (before the first ``slot_sof``, and
after BIST) both sides take it at once. A map change that arrives while a
schedule is committed to the write side starts its build only after the
read side has taken the committed schedule. ``STATUS.SCHED_PEND`` is high
from a map write until the read side uses the new schedule, and from reset
until the first schedule build has finished.

Slip
~~~~

A ``slot_sof`` with ``k mod 5`` not 0 is a slip. The partition raises a
slip event, adds one to ``SLIP_CNT``, stops the reader and restarts the
block count at 0 with the slip word, in the buffer that was being
written. The rest of the block being read is lost, and so is the partial
block that the slip word overwrites. The reader starts again on the block
that the slip word begins. A flush follows the last slot word read before
the slip, and the reorder stage drops the channel that it was still
collecting, so no channel is passed on in part. The channels lose the data
of up to two blocks and will normally lose and regain frame alignment.

``bist_en`` stops the block count and the reader in the same way, with one
flush and no slip event. Nothing is written or read after BIST until the
next ``slot_sof``.

Channel reorder
~~~~~~~~~~~~~~~

G.709 interleaves a channel of ``n`` slots byte by byte across its slots,
so byte ``j`` of its ``r``-th slot word is channel byte ``j n + r``. The
reorder stage collects the ``n`` slot words of a channel, which arrive
consecutively in schedule order, and emits ``n`` channel words of 16
consecutive channel bytes with their flags, in order. The last slot word
of a channel is used straight from the input, so seven slot words are
buffered at most.

Each slot word takes one place in the output, and the places leave in
order, at most one per cycle, from an output ring of 16 channel words. A
channel word, ``n = 1`` included, is due 17 cycles after the slot word
whose place it takes. A channel whose first and last slot words are at
most 16 cycles apart is complete when its first word is due, so without
a deframer stall every channel word leaves exactly when due. The output
then has the input's valid pattern delayed, and register slots stay where
they were.

A stall can spread a channel's slot words further. Its first place then
waits until the last slot word arrives and leaves in that cycle, and the
places that fell due meanwhile follow one per cycle. These are the
channel's own places, seven at most, and its last channel word leaves on
time, so the places behind it are not delayed. The output keeps at most
11 channel words in any 12 cycles, and no stall of any length loses data.
A flush drops the channel being collected, and its places leave empty.

Low-order ODU processing
~~~~~~~~~~~~~~~~~~~~~~~~

A channel's ODU stream is the sequence of its channel bytes whose flags
are set, in order. Bytes with a clear flag are stuff and are skipped. An
LO ODU frame has four rows of ``ROW_LEN`` bytes (3824 in service, never
below 16), and the position ``P`` of a byte runs from 0 to
``4 ROW_LEN - 1``, with row ``P div ROW_LEN`` and column ``P mod ROW_LEN``
(column 0 is G.709's column 1).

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
FAS bytes at any place in its stream, across word boundaries. The first
hit in a word wins, and the next byte is given position 6. The channel
then moves to CONFIRM. In CONFIRM, the next FAS
(positions 0 to 5 of the next frame) either matches, which moves the
channel to IN_FRAME, or does not, which returns it to SEARCH. In IN_FRAME,
a frame whose six FAS bytes do not all match adds one to a miss count, a
frame whose FAS matches clears it, and five consecutive misses return the
channel to SEARCH. A channel that returns to SEARCH goes on searching in
the rest of the same word. ``dLOF`` is high in SEARCH and CONFIRM. A
cleared context is in SEARCH. The position keeps counting in SEARCH, so
``CH_POS`` has a meaning only outside it.

While in IN_FRAME the overhead is processed:

- BIP-8 is the even parity of each bit position over the OPU area of a
  frame. The BIP-8 byte received in frame ``i + 2`` is compared with the
  value computed over frame ``i``, and the number of differing bits is
  added to ``BIP_CNT``. The first compare is in the third frame after
  entering IN_FRAME.
- BEI values 0 to 8 are added to ``BEI_CNT``, and values 9 to 15 count
  as 0.
- ``dBDI`` is set after BDI is 1 in five consecutive frames and cleared
  after it is 0 in five consecutive frames.
- STAT is accepted when the same value is received in three consecutive
  frames. The accepted value is 0 in a cleared context.
- The PM TTI byte of the frame whose MFAS is ``m`` is TTI byte ``m mod
  64``. It is passed to the trace unit when the channel was in IN_FRAME at
  the start of the word that carries it.

Leaving IN_FRAME keeps the counters, ``dBDI`` and STAT as they are.

Context pipeline
~~~~~~~~~~~~~~~~

The context of a channel is three 56-bit rows, each held in its own
128x64 two-port SRAM at address ``channel``, with the check bits in bits
63:56. The pipeline takes one channel word, or in a cycle without one, one
register operation, per cycle, and never stalls. Every entry reads and
writes all three rows, so every entry is a forwarding source for the
entries behind it.

Stage 0 registers the entry, starts the memory read, counts and compacts
the flagged bytes of the word, and compares channels for the forwarding
selects of stage 1. ``FWD_DEPTH`` (3 to 6, default 4) is the number of
stages from the read to the write back, and each value is a complete
pipeline:

.. list-table::
   :header-rows: 1

   * - FWD_DEPTH
     - stage 1
     - stage 2
     - stage 3
     - stage 4
     - stage 5
     - stage 6
   * - 3
     - check, FAS word search
     - update, locate
     - decode, encode, write
     -
     -
     -
   * - 4
     - check, FAS word search
     - update, locate
     - decode, encode
     - write
     -
     -
   * - 5
     - check, FAS word search
     - update, locate
     - decode
     - encode
     - write
     -
   * - 6
     - read data registered, FAS word search
     - check
     - update, locate
     - decode
     - encode
     - write

"Check" is the SEC-DED syndrome and correction of the three rows, merged
with forwarded values. "Update" and "decode" are the two loops below, and
"locate" finds the OPU parity and the overhead bytes of the word from its
start position. A further register (stage ``FWD_DEPTH + 1``) holds the
entry written in the previous cycle, because the macro returns the old
data for a row written in the cycle of the read.

Every context field is written by exactly one loop. A field written at
stage ``u`` is merged at every stage from 1 to ``u`` from the newest
valid entry of the same channel in stages ``u + 1`` to ``FWD_DEPTH + 1``.
The merges cover exactly the ``FWD_DEPTH`` entries that had not written
when the entry read, the write in the cycle of the read included. Selects
are one-hot, registered, and come from channel compares made one stage
earlier. The update loop takes its fields from 2, 3, 4 and 4 candidates
and the decode loop from 1, 2, 3 and 3, at ``FWD_DEPTH`` 3, 4, 5 and 6.
A clear operation forces the cleared value at both loops and ignores
forwarding.

- The update loop holds the tail shift, the FAS prefix flags, the
  position add with the unwrapped and the wrapped column formed in
  parallel, the FAS position check, the alignment state and the miss
  count. A FAS found in SEARCH is an input
  of this loop, which alone writes the position, so a hit in any word of a
  multi-slot channel survives the words behind it. The alignment state is
  here and not in the decode loop because the position reset after a FAS
  must know whether the channel is in SEARCH.
- The decode loop holds the BIP-8 accumulation and its two-frame
  history, the whole-frame count, the MFAS of the frame, the BIP and BEI
  counts, BDI and STAT persistence, and the read-clears.

BIP-8 is accumulated in every state, and the history and whole-frame
count keep values from before IN_FRAME out of any compare. STAT
persistence starts from a last STAT of 0 with a run of 0 after a clear.

.. list-table::
   :header-rows: 1

   * - row
     - bits
     - field
   * - 0
     - 39:0
     - last five stream bytes, newest in 39:32
   * - 0
     - 51:40
     - column of the next stream byte
   * - 0
     - 53:52
     - row of the next stream byte
   * - 0
     - 55:54
     - alignment state (0 SEARCH, 1 CONFIRM, 2 IN_FRAME)
   * - 1
     - 7:0
     - BIP-8 of the frame in progress
   * - 1
     - 15:8
     - BIP-8 of the last whole frame
   * - 1
     - 23:16
     - BIP-8 of the frame before it
   * - 1
     - 25:24
     - whole frames since entering IN_FRAME, up to 2
   * - 1
     - 31:26
     - MFAS of the frame, mod 64
   * - 1
     - 32
     - ``dBDI``
   * - 1
     - 35:33
     - frames in a row whose BDI differs from ``dBDI``
   * - 1
     - 38:36
     - accepted STAT
   * - 1
     - 41:39
     - STAT of the last frame
   * - 1
     - 43:42
     - frames in a row with that STAT, less one, up to 2
   * - 1
     - 46:44
     - FAS miss count
   * - 2
     - 15:0
     - BIP count
   * - 2
     - 31:16
     - BEI count

Unused bits are written as 0 and the cleared context is all zero. Reset
does not clear the memories, so a channel must be cleared (provisioned)
before its first word.

SEC-DED
~~~~~~~

The check bits cover the 56 data bits and the 7-bit row address (the
channel). In the parity-check matrix, data bit ``i`` has the ``i``-th
8-bit column of weight three in increasing numeric order, check bit ``j``
has column ``1 << j``, and address bit ``a`` has column ``3 << a``.
Address columns have even weight and are linearly independent, so any
nonzero address error gives a nonzero syndrome of even weight. A syndrome
of odd weight that matches a column is corrected and written back
corrected. Any other nonzero syndrome is uncorrectable.

The memory data of an entry is checked only when it is used, that is when
no entry of the same channel is in flight and the entry is not a clear.
Otherwise the forwarded context replaces all three rows, and an error in
them is overwritten by the write without being reported.

An uncorrectable row replaces the whole context by the cleared context,
adds one to ``ECC_UNCORR_CNT`` and raises an ECC event for the channel, so
an uncorrectable error is never silent. The entry is then processed from
the cleared context, so a word still advances the tail and the position.
An entry with one or more corrected rows and no uncorrectable row adds one
to ``ECC_CORR_CNT``.

``ERR_INJ`` arms a one-shot injection for the next valid entry (word or
operation, of any channel) that is encoded after the arm bit is seen. The
selected row's check bits are formed with ``channel ^ mask``, and bits A
and B are flipped on the way to the memory only, never in the forwarded
copy. When A equals B and both flip bits are set, that bit is flipped
once. The arm bit then clears. Row value 3 selects no row, and the arm bit
stays set.

Register operations
~~~~~~~~~~~~~~~~~~~

Per-channel register reads, read-clears of the counters and the context
clear that provisioning makes ride the pipeline as operations. An
operation enters only in a cycle with no channel word at the pipeline
input. Results are formed in the decode stage from the forwarded values,
so a read-clear right behind a channel word returns the count that
includes that word and loses nothing after it. A read-clear clears only
the BIP and BEI counts, and a clear returns 0. Operations raise no
channel event except the ECC event of an uncorrectable read.

Events of the pipeline
~~~~~~~~~~~~~~~~~~~~~~

A word raises at most one channel event, from the decode stage. An
uncorrectable error sends code 0x05 alone, since the state before the
error is unknown. Otherwise the lowest code among LOF (``dLOF`` differs
between the start and the end of the word), BDI and STAT is sent. The
event carries the whole channel state, so a second change in the same word
is still reported by its value.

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
     - ``X[i]``, ``Y[i]``, ``E[i]`` for the four indices, in bytes
       ``4 (i mod 4)``, ``4 (i mod 4) + 1`` and ``4 (i mod 4) + 2``.
       Byte ``4 (i mod 4) + 3`` is 0.
   * - 8 to 11 (TTI index ``32 + 8 (r - 8)`` to ``+ 7``)
     - ``X[i]`` in byte ``2 (i mod 8)``, ``Y[i]`` in byte ``2 (i mod 8) + 1``

A per-channel state in flops holds the accepted-buffer pointer (0 selects
X), a changed bit, a TIM bit for the current multiframe, a persistence
count and ``dTIM``. Each TTI byte from the pipeline enters an in-order
queue for its SRAM (20 entries of channel, index and byte). Bytes are
written in arrival order by read-modify-write, one update per two cycles
per SRAM. The update writes the byte into the candidate buffer (the
one the pointer does not select). It sets the changed bit if the byte
differs from the byte last received at its index, which is the candidate
byte, or the accepted byte in the first multiframe after a swap. For index
0 to 31 it sets the TIM bit if the byte differs from the expected byte.

At index 63 the multiframe closes. The first close after a reset or a
clear only starts the count at 0. Otherwise a change clears the count and
a multiframe with no change raises it, to at most two. When it rises from
one to two (three identical multiframes) the pointer swaps, so the
candidate becomes the accepted TTI. At every close with no change that
leaves the count at two, including the close at which it rises to two,
``dTIM`` takes the multiframe's TIM bit, so a
change of the expected TTI on a stable channel shows. A change of
``dTIM`` raises a TIM event. The changed and TIM bits clear at each index
0.

An index 63 update starts only after the previous one has left the
pipeline, so two in a row take four cycles. The TIM event arbiter takes an
event within three cycles of its offer, so the next close finds the event
register free or being read. No other update waits. At ``ROW_LEN`` 16 or
more a channel brings at most one byte per four of its channel words, and
the pipeline takes at most one channel word per cycle, so in any W cycles
the 20 channels of an SRAM bring at most W/4 + 20 bytes. A queue that holds
bytes throughout those cycles starts an update at least every four cycles,
so a new byte finds at most 19 queued, whatever the indices. No byte can
arrive during the zero sweep after a core reset, because the slot map is
then empty and a channel needs its map writes, a schedule build (at least
82 cycles), a block (at least 87 cycles) and the FAS of two frames before
its first TTI byte.

A clear resets the channel's state (pointer 0, count at its start value,
``dTIM`` 0) and drops its queued bytes, its staged update and its pending
TIM event, including one offered in the cycle of the clear. It does not
touch the SRAM.

After a core reset the unit writes zeros to rows 0 to 239 (240 cycles),
and updates and ring accesses wait for it. Ring reads of accepted TTI and
ring reads and writes of expected TTI take the SRAM port in cycles in
which no update is staged or ready to start. An expected TTI write is a
read-modify-write that changes only the enabled bytes.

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

The channel state value has ``dLOF`` in bit 0, ``dBDI`` in bit 1, the
accepted STAT in bits 4:2, ``dTIM`` in bit 5 and ECC (an uncorrectable
error not yet reported) in bit 6. The partition state value has
``dLOOMFI`` in bit 0, ``dMSIM`` in bit 1 and SLIP (a slip not yet
reported) in bit 2. An ECC event's own word has bit 6 set, and a SLIP
event's own word bit 2. Other bits are 0.

The event queue registers every input first. It keeps each channel's state
(``dLOF``, ``dBDI``, STAT, ``dTIM``) and the partition's state in flops,
updated by every event, with sticky ECC bits per channel and a sticky SLIP
bit. A core reset sets every channel's state to the cleared state
(``dLOF = 1`` and all else 0) with no ECC bit, and the partition's to
``dLOOMFI = 1`` and ``dMSIM = 0`` with no SLIP bit. The FIFO holds 16
events and the output register one more. It takes one write per cycle, and
a channel event goes before a TIM event, a TIM event before a partition
event, and any event before STATE service. An event that finds no room, or
loses the write to a higher priority, sets its channel's pending bit (or
the partition's) and adds to the coalesce count. When there is room and no
new event, the first pending channel after the last candidate, wrapping,
sends a STATE event with its current state. The partition comes after
channel 79 in this order.

- A channel event and a TIM event of the same channel in one cycle are
  merged into one word with the channel event's code. The TIM event adds
  to the coalesce count and sets no pending bit.
- Partition events of one cycle share one word with the lowest code
  (MSIM, then SLIP, then LOOMFI).
- An event that enters the FIFO clears its channel's pending and ECC bits
  (or the partition's pending and SLIP bits), because it carries the whole
  current state.
- A clear sets the channel's state to ``dLOF = 1`` and all else 0 and
  clears its ECC bit. A channel whose pending bit is clear has the state
  of its last word in the table, so a clear that changes that state sets
  the pending bit (a set one stays set), and a STATE word with the cleared
  state follows every word of the channel still queued in the partition or
  the top. A clear that finds the cleared state and no pending bit raises
  no event. An event of the same channel in the same cycle is applied
  after the clear, and a word of the channel that enters the FIFO in that
  cycle, STATE words included, carries the state after both.

A burst is therefore delayed and coalesced, never lost, and the last
event of every channel carries its final state. STATE service can starve
only if new events arrive in every cycle with room, which the units can't
produce in service.

Ring node
~~~~~~~~~

The ring node runs on the ungated clock and registers the ring word at
both ports. A word for another partition, or with done set, passes in two
cycles. A valid word with done clear and this partition's number is
taken. The node holds it, sends nothing, performs the access and sends
the word on with done set. One request at a time is on the ring, so a
second word can't arrive meanwhile.

- Region 0 takes one cycle with the register block, and the answer leaves
  three cycles after the word arrived.
- Region 1 waits for the pipeline to take the operation and then for its
  result.
- Region 2 waits for the trace unit to finish the access.
- A SLOT_MAP write with byte 0 enabled and the valid bit set is followed by
  a clear operation through the pipeline, then one cycle in which the
  trace unit and the event queue clear the channel. The answer leaves only
  after all three are cleared.
- Refused accesses are answered at once, touching no unit. An error answer
  has the error bit set and the data unchanged, and so does a write
  answer without the error bit. A read answer carries the read data.

BIST
~~~~

``bist_en`` rising clears the slot map, so nothing is read or reported
from the contexts that BIST overwrites, and one cycle later starts March
C- on all 15 macros at once: ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0)
⇕(r0), with all-zero and all-one words and one operation per cycle. The
read data of every macro is compared one cycle after each read, and a
failure is sticky. ``bist_done`` rises 2,566 cycles after ``bist_en``
rises at the partition's pin, which is the trace SRAMs' 2,560 operations,
the pipeline and the partition's edge register. ``bist_fail``
has one bit per macro (banks 0 to 7 in bits 0 to 7, context SRAMs 0 to 2
in bits 8 to 10, trace SRAMs 0 to 3 in bits 11 to 14). Both stay static
until ``bist_en`` falls, and are cleared one cycle later, when the SRAMs
return to the functional port. A run stopped early is cleared the same
way. Channels must be provisioned again after BIST.

Macro models
~~~~~~~~~~~~

The project's own models of ``fakeregfile_64x64``, ``fakeregfile_128x64``
and ``fakeram_256x128`` use the LEF pin names. A two-port read of the row
that is written in the same cycle returns the old data. The single-port
macro's ``rd_out`` keeps its value on a write cycle and on a cycle with
``ce_in`` low. Writes replace the masked bits. Four plusargs force one
read data bit of one instance, so that a test can show a BIST failure:

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
     - default
   * - ``mbist_fault``
     - the end of the macro instance's hierarchical path, for example
       ``u_sdm.g_bank[5].u_bank.u_macro``
     - none, no fault
   * - ``mbist_fault_bit``
     - read data bit
     - 0
   * - ``mbist_fault_value``
     - value that the bit reads
     - 0
   * - ``mbist_fault_addr``
     - address at which the bit is forced
     - every address

Clock gating
~~~~~~~~~~~~

A root gate at the partition's clock entry leaves only the ring node, an
8-bit activity counter and the BIST start flop running. Its enable is the
reset, ``bist_en``, any provisioned slot, ``slot_valid`` straight from the
port, a busy ring node or event queue, or a nonzero activity counter. The
counter reloads 255 on reset, a slot word, a busy ring node or
``bist_en``, so the gate stays open 256 cycles after the last of them,
which covers a schedule build after a map write. Branch gates serve each
unit, leaf gates each register bank with an enable, and one gate serves
each SRAM clock pin, enabled only by an access on that port. Every gate
has ``scan_en`` as its test enable, every enable includes the reset, and
the branch gates above the SRAM wrappers include ``bist_en``.

The demultiplexer's own branch gate opens for every input word, because
its block counter must count them all, so the bulk of its flops sit
behind gates of their own, each fed from the root-gated clock:

.. list-table::
   :header-rows: 1

   * - gate
     - flops behind it
     - enable besides the reset
   * - schedule
     - builder, staged and read schedules, write mask
     - map change or a schedule pending
   * - flag array, one per buffer
     - 1,280 flags of that buffer
     - a write of a word with a provisioned slot into that buffer
   * - write rotator
     - bank write registers
     - a word with a provisioned slot, or a bank write in flight
   * - read side
     - stages from schedule entry to slot word
     - a schedule entry read, a flush or a read in flight

In the reorder stage the collect buffer and the 16-entry ring sit behind a
gate that opens only for an arriving slot word, while the ring's output
side keeps the branch gate. With 20 of 80 slots provisioned the schedule
gate stays shut, each flag array opens in 18% of the cycles, the read
side in 30%, the ring in 23% and the write rotator in 57%, and the input
registers load 40% of the words, half of them with 12 of their 16 bytes
zeroed.

Latencies
~~~~~~~~~

These are design values at ``FWD_DEPTH`` 3 to 5. At 6 the pipeline's
figures are one cycle longer. The figures through the reorder stage hold
for a channel whose slot words span at most 16 cycles. A figure counts
from the cycle in which the input is at the port to the cycle in which the
result is at the output.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``slot_valid`` at the port
     - the channel word at the pipeline input
     - 23
   * - ``slot_valid``
     - ``HO_FERR_CNT`` increment
     - 2
   * - slip word at the port
     - slip event into the event queue
     - 2
   * - slot word out of the demultiplexer
     - channel word that takes its place
     - 17
   * - channel word or operation at the pipeline input
     - its channel event, trace byte or operation result
     - 5
   * - channel word at the pipeline input
     - ECC count increment
     - 3
   * - channel event into the event queue
     - partition ``evt_valid``, queue empty
     - 3
   * - trace byte into the trace unit, index 63
     - TIM event, unit idle
     - 6
   * - ``bist_en`` rising
     - ``bist_done``
     - 2,566

Top
---

AHB-Lite slave
~~~~~~~~~~~~~~

The slave on ``ahb_hclk`` decodes ``ahb_haddr[19:0]``. With bit 19 set it
reaches the top registers in the AHB domain. Otherwise bits 18 to 16 name
the partition and bits 15 to 2 the partition's word address, and the
access crosses to ``core_clk`` by a request and acknowledge handshake
through two-flop synchronizers. Byte enables come from ``ahb_hsize`` and
``ahb_haddr[1:0]`` and travel with reads too. Every AHB output leaves a
flop.

The AHB side raises the request only while the synchronized busy and
acknowledge levels are both low, and drops it when the acknowledge
arrives. The core side starts the ring word when it sees the request with
busy low, sets busy at that edge, sets the acknowledge when the word
returns, and clears both when it sees the request low. Busy covers the
acknowledge in time, so a new request can't see a stale acknowledge.

After ``ahb_hresetn`` the busy synchronizer starts at 1, the request
payload flops keep their values (they have no reset), and a hold-off
counter blocks any request for three ``ahb_hclk`` cycles. The same
hold-off follows an aborted request. A request dropped by the reset can
still be taken by the core up to two core cycles later, and its busy
level needs two more ``ahb_hclk`` edges to pass the synchronizer, so with
the 2.0 ns and 1.111 ns periods the fourth edge after a one-cycle reset is
the first safe decision. The old request then completes in the core
domain with its own payload, its response is dropped, and the new access
waits.

The slave sees the core reset through the ``core_rst_n`` pin,
synchronized into ``ahb_hclk``, because the core logic releases two core
cycles after the pin and an access in the first cycle after the pin rises
must not be refused. An access is refused for core reset only on a status
sample taken after its address phase, from its third data-phase edge on.
An access that overlaps the start of a core reset can end with ERROR and
still be performed once after the reset, or be performed before the reset
and again after it. Either way its effect on the partition is that of one
access after the reset.

Ring
~~~~

The ring master on ``core_clk`` sends one request at a time around the
ring in the order top, P3, P2, P1, P0, P4, P5, P6, P7, top. A ring word is
57 bits: valid, write, done, error, partition[2:0], address[13:0], byte
enables[3:0] and data[31:0], in that order from bit 56 down. A word that
returns with done clear was answered by no node and ends with ERROR.

Event merger
~~~~~~~~~~~~

Each partition stream enters a two-entry buffer with a registered ready,
so both directions of the partition port are one flop at the top plus
one route. The arbiter grants one non-empty buffer per cycle, round robin
from the partition after the last grant, while the 16-entry output FIFO
has room. ``evt_data`` is a registered copy of the oldest entry, and
``evt_ready`` drives only load enables. When the FIFO and the buffers are
full the top holds every partition's ready low. The top adds no events of
its own and keeps the order of each partition's events.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures ``0101``. The controller runs on the rising edge of TCK. The
instruction and the BIST request are updated on the falling edge in
Update-IR and Update-DR, and TDO changes on the falling edge.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0x1 (loaded in Test-Logic-Reset)
     - 32 bits, ``32'h10A70001``. The manufacturer field is zero until
       integration assigns one.
   * - MBIST_START
     - 0x8
     - 1 bit, captures the current request. Update-DR loads the BIST
       request flop.
   * - MBIST_RESULT
     - 0x9
     - 128 bits captured at Capture-DR. Bits ``16 p + 14`` to ``16 p``
       are partition ``p``'s ``bist_fail`` and bit ``16 p + 15`` its done.
   * - BYPASS
     - 0xF and every other code
     - 1 bit

The request flop drives ``bist_en`` through a two-flop synchronizer on
``core_clk`` and one more flop beside each partition, so it reaches the
partitions' pins three core cycles after the request and acts inside them
one cycle later, after their edge register. The synchronized core reset
takes one flop beside each partition too, and partitions leave reset two
cycles after the top's own core logic. It is cleared by TRST* at once and in
Test-Logic-Reset at the falling edge. Each partition's done is
synchronized into ``jtag_tck``, and its fail bits are captured only when
the synchronized done is 1, otherwise as 0, so the result never shows
fail bits that are still changing. While the core domain is in reset the
partitions clear their done, and MBIST_RESULT reads not done two TCK
cycles later.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
   * - AHB request (``ahb_hclk``)
     - core side
     - two-flop synchronizer
   * - AHB request payload
     - ring master
     - held data, loaded on the synchronized request with busy low
   * - core busy and acknowledge
     - AHB side
     - two-flop synchronizers, busy resets to 1
   * - ring result (error and read data)
     - AHB read data and response
     - held data, qualified by the synchronized acknowledge
   * - ``core_rst_n`` pin
     - AHB side
     - two-flop synchronizer
   * - ``core_rst_n`` pin
     - core logic
     - reset synchronizer, bypassed in ``test_mode``
   * - BIST request (``jtag_tck``)
     - ``bist_en`` (``core_clk``)
     - two-flop synchronizer
   * - partition ``bist_done``
     - TAP
     - two-flop synchronizer, one per partition
   * - partition ``bist_fail``
     - TAP result register
     - held data, qualified by the synchronized done
   * - ``jtag_trst_n`` pin
     - TAP controller, IR, request and TDO flops
     - asynchronous reset, no synchronizer

No multi-bit value crosses without a qualifying synchronizer, and no
crossing uses Gray code.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``scan_en = 0``, ``test_mode = 0``. ``bist_en`` is timed as a
       ``core_clk`` signal, because BIST starts and stops under traffic.
     - all three at their periods
   * - ``shift``
     - ``scan_en = 1``, ``test_mode = 1``
     - every scan clock at 10 ns, in phase
   * - ``mbist``
     - ``bist_en = 1``, ``scan_en = 0``, ``test_mode = 0``
     - all three at their periods

Scan is full and muxed. Flops are swapped for their scan twins after the
floorplan, and the clock gates that synthesis infers take ``scan_en`` as
their test enable. Each partition has eight chains of equal length,
within one flop, stitched by location after global placement, and wired
straight to top ports. The top's own flops form four chains, balanced
within one flop, in clock domain order with a lockup latch at each change
of domain. ``test_mode`` bypasses the reset synchronizer and holds every
SRAM access off.

Budgets
-------

Timing
~~~~~~

Sign-off timing is at SS, 0.63 V, 100 C, with 5% derates on cells and
nets and 10% on the typical-only SRAM views. Setup uncertainty is 35 ps on
``core_clk`` and 50 ps on the others, and hold uncertainty is 10 ps, with
hold also timed at FF. The pipeline is staged against these plan figures
for one core cycle:

.. list-table::
   :header-rows: 1

   * - item
     - flop to flop (ps)
     - from an SRAM (ps)
   * - period
     - 1,111
     - 1,111
   * - setup uncertainty
     - 35
     - 35
   * - setup of the capturing scan flop
     - 45
     - 45
   * - clock to output, derated
     - 72 (68 + 5%)
     - 240 (218 + 10%)
   * - derate margin on the clock branches
     - 30
     -
   * - left for logic and wire, before the 5% derate
     - 929
     - 791
   * - logic budget after the derate
     - 880
     - 750

The flop figures are those of the scan flop at SS with a light load, and
218 ps is the macros' clock to output in their typical view.

Ports
~~~~~

The top's port budgets are requirements. The driver is
BUFx4_ASAP7_75t_R and the load 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``slot*``
     - ``core_clk``
     - 500 / 50
     -
   * - ``evt_ready``, ``evt_valid``, ``evt_data``
     - ``core_clk``
     - 560 / 50
     - 560 / 0
   * - ``ahb_*``
     - ``ahb_hclk``
     - 800 / 50
     - 900 / 0
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 5,000 / 0 (25%)
     - 5,000 / 0 (25%)
   * - scan ports in ``func`` and ``mbist``
     - ``core_clk``
     - 334 / 0 (30%)
     - 334 / 0 (30%)
   * - every data port in ``shift``
     - own clock
     - 3,000 / 0 (30%)
     - 3,000 / 0 (30%)

The partition's budgets follow from these and from the top's routes. The
slot bus enters the top at the north edge and runs south on M7 over the
upper row. The top's port buffer (about 20 ps) and a BUFx4 into 160 um of
M7 and a pin (95 ps) add about 120 ps to the top's 500 ps. The ring,
event and BIST ports and the reset are registered at the partition edge,
and the top must fit one repeated route of up to 700 um between a
partition and the east strip. That route takes 456 ps with BUFx8
repeaters (645 ps with BUFx4, which do not fit). These route delays come
from a static timing run at SS on flop, buffer and wire chains with the
kit's M6 and M7 resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - partition ports
     - input max / min (ps)
     - output max / min (ps)
     - what is left
   * - ``slot_*``
     - 620 / 50
     -
     - 456 ps inside the partition to its edge registers
   * - ``ring_in_*``, ``evt_ready``, ``bist_en``, ``core_rst_n``,
       ``part_id``
     - 650 / 50 (``part_id`` 0)
     -
     - the top's launching flop (70 to 85 ps) and 565 ps of route, and
       426 ps inside the partition
   * - ``ring_out_*``, ``evt_*``, ``bist_done``, ``bist_fail``
     -
     - 800 / 0
     - 755 ps of top route before the receiving flop, and 276 ps inside
       the partition for clock to output and the pin route
   * - ``scan_*``
     - 334 / 0 in ``func`` and ``mbist``, 3,000 / 0 in ``shift``
     - the same
     -

Between neighbours on the ring the two partition shares leave 374 ps for
about 186 um of channel route, which one BUFx8 segment covers in 114 ps.

Cells
~~~~~

The plan is 25,000 cells for each partition and 12,000 for the top,
before hold cells, about 212,000 cells and 120 SRAMs in all.
``FWD_DEPTH`` is chosen within 3 to 6, with timing met, to come nearest
the partition figure. Nothing is padded or cut to reach it, and a miss
corrects the planned size. The measured figures are far from the plan:

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - flops
     - run
   * - ``oht_part``
     - 58,685
     - 16,300
     - partition synthesis at commit 275dcd5 (``FWD_DEPTH`` 4)
   * - front end (input, multiframe, demultiplexer, reorder)
     - about 37,000
     - 10,778
     - unit syntheses of the front end
   * - ``oht_ctx`` at ``FWD_DEPTH`` 3, 4, 5, 6
     - 6,838, 7,396, 7,998, 8,968
     - 1,049, 1,293, 1,446, 1,950
     - unit syntheses of the context pipeline
   * - ``oht_ttu``, ``oht_bist``
     - 13,335, 1,865
     - 2,593, 102
     - unit syntheses of the trace unit and BIST engine
   * - ``oht_top`` without partitions
     - 4,638
     - 1,563
     - top synthesis with the partition as a black box

The front end's schedule copies, flag arrays and MSI tables and the
reorder stage's transpose and rotation are most of the excess. The
sign-off cell limits are twice the plan (50,000 and 24,000), and the
partition is above its limit.

IR drop
~~~~~~~

Static IR drop must stay within 3% per rail at 1.25 times full-load
power, so within 2.4% at the full-load workload. The levels' drops add, so
the partition gets 0.8% (5.6 mV of 0.7 V) and the top 1.6% (11.2 mV). The partition's grid is fed only where the top's M7 straps cross its
M6 straps, so that the drop along its narrow straps is counted.

SRAM power
~~~~~~~~~~

The abstract views carry only a placeholder clock-pin energy, so power and
IR use the budget per access instead. These are estimates. Full load is
the window of the bench's workload run: 80 ODU0 channels in each
partition, in frame, in rows of 3824 bytes with random payload, and the
deframer valid in 11 of every 12 cycles.

.. list-table::
   :header-rows: 1

   * - macro
     - budget at one access per cycle
     - energy per access
     - accesses per cycle at full load
     - mean power at full load
   * - ``fakeregfile_64x64``
     - 0.6 mW
     - 0.67 pJ
     - 1.375 (4 of 8 banks written and all 8 read per valid word, 11 in
       12 cycles)
     - 0.83 mW
   * - ``fakeregfile_128x64``
     - 0.8 mW
     - 0.89 pJ
     - 1.83 (a read and a write back per channel word)
     - 1.47 mW
   * - ``fakeram_256x128``
     - 1.5 mW
     - 1.67 pJ
     - 0.0008 (a read-modify-write for each of 20 channels per LO frame
       of 83,433 cycles, and 0.0003 of ring accesses)
     - 0.0012 mW

A partition's 15 SRAMs thus take about 11.0 mW at full load, and the eight
partitions about 88 mW. A read and a write on the two ports of a register
file count as two accesses. The workload's window is shorter than an LO
frame and holds no trace byte, so the trace SRAMs count only ring accesses
in it.

Throughput
~~~~~~~~~~

Each partition takes one slot word per cycle, with one cycle in twelve
for register access. In the workload the deframer model is valid in
exactly 11 of every 12 cycles at a fixed phase, with no frame gaps, and
the register traffic uses the free cycle. The bench counts each
partition's slot words over whole 12-cycle periods, from the first slot
word that leaves the demultiplexer, and prints ``FIGURE
slot_words_per_kcycle N`` with ``N`` the floor of 1000 times the lowest
partition's words per cycle. ``N`` must be at least 916. The front-end
unit bench measured 4,488 words in 408 periods, which is 916.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle with every signal pin on its south edge, on
M5, and the data flows north from there. The core is sized so that the
routed design lands at 52% utilization (cells, taps and macros over the
core), from the first synthesis of the partition:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - SRAMs
     - 8,333
     - 8 x 8.36 x 28, 3 x 8.36 x 33.6, 4 x 16.72 x 84
   * - synthesized cells
     - 9,490
     - 58,500 cells, 16,300 of them flops
   * - scan flops
     - 1,190
     - 16,300 x 0.073 (SDFHx1 over DFFHQNx1)
   * - hold cells, clock tree, repair
     - 2,670
     - 25% of the placed cells
   * - taps
     - 180
     - about 6,000 x 0.029
   * - total
     - 21,860
     - core of 42,000 at 52%

The core is 225.936 x 186.03 um (4,184 sites by 689 rows), 42,031
um2, inside a die of 228.096 x 188.192 um. The die height is 0.032 um
over 980 times 0.192 um, so that the mirrored copies keep their reserved
M6 tracks on the top's tracks. At placement, before hold cells, tree and
repair, 45.6% is expected. The routed layout measures 51.7%.

.. list-table::
   :header-rows: 1

   * - band
     - y from the core edge (um)
     - contents
   * - south
     - 0 to 26
     - slot input registers under their pins, ring node, event queue,
       BIST engine, clock entry
   * - lower
     - 26 to 54
     - eight ``fakeregfile_64x64`` in four facing pairs, pins (M4) towards
       a 14 um channel that holds the write rotator
   * - middle
     - 54 to 102
     - channel reorder, read side of the corner turn, read schedule,
       multiframe unit
   * - north
     - 102 to 186
     - trace SRAMs in facing pairs at the west and east edges, context
       SRAMs in the middle, 20 um channels, with the context pipeline and
       trace logic between them

Every macro pin column faces a channel of at least 14 um, rows stop 2 um
from each macro, and taps stand every 25 um. The 358 signal pins stand on
the south edge, the slot bus under the banks with each data byte beside
its flag bit, and the clock, reset, ring, event, BIST and scan pins east
of the banks.

The partition routes on M1 to M6. M6 runs east-west at a 0.064 um pitch,
and track 3k (y = 0.016 + 0.192 k) is kept free for the top's buses by a
blockage of one wire width, which leaves a third of the M6 tracks to the
top. The grid is M1 and M2 rails, 0.12 um M5 straps on a 2.7 um pitch,
and one-track M6 straps (VDD on track 3k + 1, VSS on 3k + 2) on a 0.96 um
pitch. The spacing rule leaves room for no wider M6 strap, so the straps
are many instead, to spread the current that the top feeds in where its
M7 straps cross them. Over each corner-turn register file and 5 um to each
side, two more pairs stand in every 0.96 um (tracks 3k + 4, 3k + 5, 3k + 7
and 3k + 8 from the pair's own), since those files draw the most current
per area. The M6 straps are the supply pins.

Top
~~~

The top places the partitions in two rows of four, ``u_part0`` to
``u_part3`` above and ``u_part4`` to ``u_part7`` below, mirrored about x,
so that every partition's pin edge faces the central channel. The top's
own logic (about 4,700 cells after the scan swap) stands in a 16 um strip
along the east edge, beside the AHB, event, JTAG and scan ports.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - basis
   * - channels between partitions
     - 8.64 um
     - at most 10 um, on the 0.432 um grid that keeps the partitions' M5
       pins and sites on the top's tracks
   * - central channel
     - 8.80 um
     - upper row at y = 2.304 + 188.192 + 8.64, rounded up to 0.192 um
   * - east strip
     - x = 944.78 to 960.82 um
     - from the middle of the last channel
   * - core
     - 958.66 x 385.56 um
     - four partitions and three channels wide, two rows high, plus the
       strip
   * - die
     - 962.982 x 389.952 um
     - core plus 2.16 um, the height rounded up to 0.192 um

Each partition's deframer bus enters on the north edge above its own
column, on M7, and runs south over the upper row to the central channel.
``core_clk`` enters on the east edge at the central channel and its trunk
runs west along it to each partition's clock pin. East-west buses use the
reserved M6 tracks, with repeaters in the channels. The top routes to M7,
and M8 and M9 carry only power. M8 is filled with 1.6 um straps of both
nets in turn every 5.2 um, and M9 holds a group of three 1.6 um straps of
each net under each column of bumps, on the 50 um bump pitch. Over the
partitions, VDD and VSS straps on M7 every 9.864 um (0.544 um wide, 4.4 um
apart), and one 0.16 um strap of each net near each partition's middle,
join M8 to the partitions' M6 straps at every crossing and take about a
tenth of the M7 tracks.

Known limits
------------

- ``CH_STATUS`` reads ``dTIM`` as 0, and no register shows ``dTIM``. It
  is seen only in events.
- The partition's cell count is more than twice the plan, and the top's is
  about a third of it.
