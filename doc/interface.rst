Treherne-OHT interface
======================

Times are in core cycles unless a clock is named. Register fields not
listed read 0 and ignore writes. RW registers reset to the value given.
RC registers return their value and clear in the same access.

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
     - deframer word valid for partition N (0 to 7)
   * - ``slot<N>_sof``
     - in
     - 1
     - ``core_clk``
     - first payload word of an ODU4 frame
   * - ``slot<N>_data``
     - in
     - 128
     - ``core_clk``
     - payload word
   * - ``slot<N>_dflag``
     - in
     - 16
     - ``core_clk``
     - GMP data flag for each byte
   * - ``slot<N>_mfas``, ``slot<N>_omfi``, ``slot<N>_psi``
     - in
     - 8 each
     - ``core_clk``
     - HO overhead of the frame, valid with ``slot<N>_sof``
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 32
     - ``core_clk``
     - defect event word
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - event accepted when valid and ready are both high
   * - ``ahb_hclk``, ``ahb_hresetn``
     - in
     - 1
     -
     - AHB clock and synchronous reset, active low
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 20, 32, 1
     - ``ahb_hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - ``ahb_hclk``
     - AHB-Lite slave outputs
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1
     - ``jtag_tck``
     - TAP inputs; TRST* is asynchronous
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - TAP output, changes on the falling edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68 each
     - scan clocks
     - chains 0 to 63 are partition ``p`` chain ``c`` at ``8 p + c``;
       64 to 67 are the top's own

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
     - clock, synchronous reset (active low)
   * - ``part_id``
     - in
     - 3
     - partition number, tied at the top
   * - ``slot_valid``, ``slot_sof``, ``slot_data``, ``slot_dflag``,
       ``slot_mfas``, ``slot_omfi``, ``slot_psi``
     - in
     - 1, 1, 128, 16, 8, 8, 8
     - deframer word
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_done``,
       ``ring_in_error``, ``ring_in_part``, ``ring_in_addr``,
       ``ring_in_be``, ``ring_in_data``
     - in
     - 1, 1, 1, 1, 3, 14, 4, 32
     - ring word from the previous node
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ring word to the next node, registered
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 32
     - partition event stream, registered
   * - ``evt_ready``
     - in
     - 1
     - event accepted
   * - ``bist_en``
     - in
     - 1
     - BIST run, synchronous to ``core_clk``
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 15
     - BIST result, registered
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

Top registers
-------------

Reached with ``ahb_haddr[19]`` set, in the AHB domain.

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
     - bit 0: core domain in reset

Partition registers
-------------------

Partition ``p`` word ``a`` is at ``ahb_haddr = {1'b0, p[2:0], a[13:0],
2'b00}``. Region 0 (``a[13:12] = 0``) holds partition registers, region 1
per-channel context and region 2 trace memory. Any other address, and any
channel number above 79, gives an ERROR response.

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
     - HO frame length in words, bits 11:0
   * - 0x003
     - MF_LEN
     - RW, 256
     - multiframe length in frames, bits 8:0
   * - 0x004
     - ROW_LEN
     - RW, 3824
     - LO row length in bytes, bits 11:0
   * - 0x005
     - STATUS
     - RO
     - 0 ``dLOOMFI``, 1 ``dMSIM``, 2 SCHED_PEND, 3 BIST active
   * - 0x006
     - ECC_CORR_CNT
     - RC
     - corrected context errors, 16 bits
   * - 0x007
     - ECC_UNCORR_CNT
     - RC
     - uncorrectable context errors, 16 bits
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
     - events coalesced into pending bits, 16 bits
   * - 0x00B
     - ERR_INJ
     - RW, 0
     - 5:0 bit A, 6 flip A, 13:8 bit B, 14 flip B, 22:16 address XOR
       mask, 25:24 context row, 31 arm (clears when applied)
   * - 0x00C
     - PERF_WORDS
     - RO
     - slot words counted up to the last whole 12-cycle period, snapshot
   * - 0x00D
     - PERF_PERIODS
     - RO
     - whole 12-cycle periods since the first slot word, snapshot
   * - 0x00E
     - PERF_SNAP
     - WO
     - any write copies the two live counts into the snapshot
   * - 0x010 to 0x012
     - MSIM
     - RO
     - slot mismatch bits, slots 32w to 32w + 31
   * - 0x100 to 0x14F
     - SLOT_MAP[s]
     - RW, 0
     - 6:0 channel, 7 valid; a write with valid set clears the channel's
       context and trace state
   * - 0x200 to 0x213
     - MSI
     - RO
     - accepted MSI of slots 4w to 4w + 3, slot 4w + k in byte k

Per-channel registers, region 1: word ``0x1000 | c << 3 | f``.

.. list-table::
   :header-rows: 1

   * - f
     - name
     - access
     - description
   * - 0
     - CH_STATUS
     - RO
     - the channel state value (bits 5:0 as in events), bits 9:8 the
       alignment state (0 SEARCH, 1 CONFIRM, 2 IN_FRAME)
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
     - frame position, 14 bits

Trace memory, region 2: word ``0x2000 | c << 5 | w``.

.. list-table::
   :header-rows: 1

   * - w
     - name
     - access
     - description
   * - 0 to 15
     - TTI_ACC
     - RO
     - accepted TTI bytes 4w to 4w + 3, byte 4w + k in bits 8k + 7:8k
   * - 16 to 23
     - TTI_EXP
     - RW with byte enables, 0
     - expected SAPI and DAPI bytes 4(w - 16) to 4(w - 16) + 3

Collisions and order
--------------------

- A register operation on a channel and a channel word of the same
  channel are ordered by the pipeline. The operation sees every word that
  entered before it and none after.
- A ring access to trace memory and a queued TTI update of the same row
  are served in the order they reach the SRAM port; the queue has
  priority in its cycles, and the ring access waits for a free cycle.
- An access in the first cycle after any reset ends is performed.
