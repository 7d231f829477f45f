Treherne-OHT unit interfaces
============================

The partition and the top are built from the units below, one module per
file. All signals are on ``core_clk`` unless named otherwise. ``rst`` is
the active-high synchronous reset, which ``oht_part`` forms by inverting
its ``core_rst_n`` port. Every partition unit takes ``clk``, which is the
root-gated clock except where noted, ``rst`` and ``scan_en`` (the test
enable of the gates it holds), and the units that hold SRAMs also take
``test_mode`` and ``bist_en``. Every unit but the ring node has its own
branch gate.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - ``oht_icg``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - clock gate, ICGx1 of the kit (latch on the low phase)
   * - ``oht_sync2``
     - ``clk``, ``rst``, ``d``, ``q``, parameter ``RESET_VALUE``
     - two-flop synchronizer, synchronous reset
   * - ``oht_rst_sync``
     - ``clk``, ``arst_n``, ``test_mode``, ``rst_n``
     - asynchronous assertion and two-flop synchronized release, bypassed
       to ``arst_n`` in test mode
   * - ``oht_areg``
     - ``clk``, ``arst_n``, ``d``, ``q``, parameter ``RESET_VALUE``
     - one asynchronous-reset flop, for the TAP and the reset
       synchronizer
   * - ``sram_2p64x64``
     - ``clk``, ``scan_en``, ``test_mode``, functional ``wen``,
       ``waddr[5:0]``, ``wdata[63:0]``, ``wmask[63:0]``, ``ren``,
       ``raddr[5:0]``, BIST ``bist_sel``, ``bist_wen``, ``bist_waddr``,
       ``bist_wdata``, ``bist_ren``, ``bist_raddr``, and ``rdata[63:0]``
     - One macro with a clock gate on each of ``wclk`` and ``rclk``,
       enabled by that port's access. The BIST port writes with a full
       mask, and accesses are held off in test mode. ``rdata`` is valid
       the cycle after ``ren``.
   * - ``sram_2p128x64``
     - as above with 7-bit addresses
     -
   * - ``sram_1p256x128``
     - ``clk``, ``scan_en``, ``test_mode``, functional ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[127:0]``, BIST ``bist_sel``, ``bist_ce``,
       ``bist_we``, ``bist_addr``, ``bist_wdata``, and ``rdata[127:0]``
     - One macro with one clock gate enabled by ``ce``. ``rdata`` is valid
       the cycle after a read and holds otherwise.

Partition units
---------------

``oht_slot_in`` takes the ``slot_*`` ports, ``frame_len[11:0]`` and
``next_mask[15:0]``. It gives ``in_valid``, ``in_sof``,
``in_data[127:0]``, ``in_dflag[15:0]``, ``in_mfas``, ``in_omfi`` and
``in_psi`` one register stage later, and the ``ferr_inc`` pulse.

``oht_mfu`` takes ``in_valid``, ``in_sof``, ``in_mfas``, ``in_omfi``,
``in_psi``, ``mf_len[8:0]``, ``map_chan[80*7-1:0]`` and
``map_valid[79:0]``. It gives ``dloomfi``, ``dmsim``, ``msim[79:0]``,
``msi_acc[80*8-1:0]`` and the change pulses ``pevt_loomfi`` and
``pevt_msim``.

``oht_prov`` holds the slot map and the region 0 registers. From the ring
node it takes ``reg_valid``, ``reg_write``, ``reg_addr[11:0]``,
``reg_be[3:0]`` and ``reg_wdata``, and returns ``reg_rdata``,
``reg_error`` and ``reg_clear`` (an accepted SLOT_MAP write with the valid
bit set) in the same cycle. It also takes ``bist_en``, ``bist_start``
(clears the map), the status sources and the counter increments
(``ecc_corr_inc``, ``ecc_uncorr_inc``, ``slip_inc``, ``ferr_inc``,
``coal_inc[2:0]``, ``err_inj_clr``). It gives ``map_chan``, ``map_valid``,
``map_change`` (a pulse, one cycle after the write), ``prov_any``,
``frame_len``, ``mf_len``, ``row_len``, ``err_inj[31:0]`` and
``perf_snap``.

``oht_sdm`` takes the ``in_*`` word, the map with ``map_change``, and
``perf_snap``. It gives the slot word stream ``sw_valid``,
``sw_data[127:0]``, ``sw_dflag[15:0]``, ``sw_chan[6:0]``, ``sw_idx[2:0]``
(r), ``sw_n[3:0]`` (n) and ``sw_flush``, and also ``slip`` (pulse),
``sched_pend``, ``perf_words`` and ``perf_periods``. It holds the eight
``sram_2p64x64`` and the flag arrays, and its submodules are
``oht_sdm_wrot`` (write rotator), ``oht_sdm_flags``, ``oht_sdm_sched``
(schedule builder and copies), ``oht_sdm_read`` (bank read and read
rotator) and ``oht_sdm_perf``. It also gives ``next_mask[15:0]``, the
slots of the next input word that may be provisioned, from which
``oht_slot_in`` zeroes the other bytes, sets their flags and skips a
word with none. The
schedule, the flag arrays (one gate per buffer), the write rotator and the
read side each have a gate of their own beside the branch gate. Its BIST
bus comes from ``oht_bist``.

``oht_cro`` takes the slot word stream and gives ``cw_valid``,
``cw_chan[6:0]``, ``cw_data[127:0]`` and ``cw_dflag[15:0]``. Its collect
buffer and ring have a gate of their own, open only for a slot word.

``oht_ctx`` has the parameter ``FWD_DEPTH`` (3 to 6, default 4). It takes
the channel word stream, ``row_len``, ``err_inj`` and the register
operations ``op_valid``, ``op_kind[1:0]`` (0 read, 1 read-clear, 2 clear
channel), ``op_chan[6:0]`` and ``op_field[1:0]``. It gives ``op_ready``
(the operation is taken, only in a cycle with no channel word),
``op_done``, ``op_rdata``, ``err_inj_clr``, the channel events
``cevt_valid``, ``cevt_chan``, ``cevt_code[5:0]`` and
``cevt_state[15:0]``, the TTI updates ``tti_valid``, ``tti_chan``,
``tti_idx[5:0]`` and ``tti_byte[7:0]``, and ``ecc_corr_inc`` and
``ecc_uncorr_inc``. It holds the three ``sram_2p128x64``, and its
submodules are ``oht_ctx_pack``, ``oht_ctx_fas``, ``oht_ctx_prefix``,
``oht_ctx_align`` (update loop), ``oht_ctx_locate`` with
``oht_ctx_locate_byte``, ``oht_ctx_forward``, ``oht_ohp`` (decode loop),
``oht_secded_enc`` and ``oht_secded_dec``.

``oht_ttu`` takes the TTI updates, ``clear_req`` with ``clear_chan``, and
the ring access ``tr_valid``, ``tr_write``, ``tr_chan``, ``tr_word[4:0]``,
``tr_be`` and ``tr_wdata``, where ``tr_valid`` may be a pulse or a level
held through the ``tr_done`` cycle. It answers with a one-cycle
``tr_done`` beside ``tr_rdata`` and ``tr_error``, and gives the TIM events
``tevt_valid``, ``tevt_chan`` and ``tevt_dtim``. It holds the four
``sram_1p256x128`` through ``oht_ttu_bank`` (one per SRAM, with
``oht_ttu_queue`` and ``oht_ttu_state``), and passes its BIST bus
(``bist_sel``, ``bist_wen``, ``bist_waddr``, ``bist_wdata``, ``bist_ren``,
``bist_raddr``, ``bist_rdata[511:0]``) to all four.

``oht_evq`` takes the channel events, the TIM events, the partition
pulses ``pevt_loomfi``, ``pevt_msim`` and ``slip`` with the levels
``dloomfi`` and ``dmsim``, ``clear_req`` with ``clear_chan`` and
``part_id``. It gives ``evt_valid`` and ``evt_data``, takes ``evt_ready``,
and gives ``coal_inc[2:0]`` and ``busy``. Its submodules are
``oht_evq_rr`` and ``oht_evq_prefix``.

``oht_ring_node`` runs on the ungated clock. It takes and gives the ring
word, and drives the units: the register port of ``oht_prov``, the
context operations of ``oht_ctx``, the trace accesses of ``oht_ttu``, and
``clear_req`` with ``clear_chan`` after the clear operation of a SLOT_MAP
write. Its ``busy`` level opens the root gate.

``oht_bist`` takes the ungated clock and ``bist_en``, and gives
``bist_start`` (a pulse one cycle after ``bist_en`` rises), the three BIST
buses (banks, context SRAMs, trace SRAMs), ``bist_done`` and
``bist_fail[14:0]``. ``oht_bist_march`` runs one bus.

Top units
---------

``oht_ahb_slave`` is in the AHB domain. It holds the AHB ports, the top
registers and the request side of the crossing: ``req`` (a level),
``req_write``, ``req_part``, ``req_addr``, ``req_be`` and ``req_wdata``. It
takes ``core_busy``, ``core_ack``, ``resp_error`` and ``resp_rdata`` from
the core domain and the ``core_rst_n`` pin, and synchronizes the three
levels itself.

``oht_ahb_cdc`` is the core side, with the ports ``clk``, ``rst``,
``req``, ``start``, ``done``, ``busy`` and ``ack``. It synchronizes
``req``, gives the ring master ``start``, takes its ``done`` and holds the
``busy`` and ``ack`` levels.

``oht_ring_master`` sends one request at a time around the ring and holds
``done``, ``result_error`` and ``result_rdata``.

``oht_evt_merge`` takes the eight event streams on ``part_valid[7:0]``,
``part_data[255:0]`` (partition ``p`` in bits ``32 p + 31`` to ``32 p``)
and ``part_ready[7:0]``, through one ``oht_top_event_buffer`` each (two
entries, registered ready). It arbitrates round robin into the 16-entry
FIFO and drives the ``evt_*`` ports.

``oht_tap`` holds the TAP controller, the IR and the IDCODE, BYPASS,
MBIST_START and MBIST_RESULT registers. It gives ``bist_req`` in the
``jtag_tck`` domain and takes ``bist_done[7:0]`` and ``bist_fail[119:0]``,
synchronizing the done bits itself.

``oht_top`` instantiates the eight partitions (``u_part0`` to
``u_part7``, ``part_id`` tied to the instance number), the core reset
synchronizer ``u_core_reset`` and the BIST request synchronizer
``u_bist_sync``, and wires the ring and the scan chains.
