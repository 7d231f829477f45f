Treherne-OHT unit interfaces
============================

These are the module boundaries inside the two levels. All signals are
on ``core_clk`` unless named otherwise. ``rst`` is the active-high
synchronous reset that ``oht_part`` derives from ``core_rst_n``. Every unit
takes ``clk`` (its branch-gated clock), ``rst``, ``scan_en`` (test enable
of any gate it holds) and ``test_mode`` where it holds SRAMs.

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
     - ``clk``, ``rst``, ``d``, ``q``; parameter ``RESET_VALUE``
     - two-flop synchronizer, synchronous reset
   * - ``oht_rst_sync``
     - ``clk``, ``arst_n``, ``test_mode``, ``rst_n``
     - asynchronous assertion, two-flop synchronized release; bypassed
       to ``arst_n`` in test mode
   * - ``oht_areg``
     - ``clk``, ``arst_n``, ``d``, ``q``; parameter ``RESET_VALUE``
     - one asynchronous-reset flop, for the TAP
   * - ``sram_2p64x64``
     - ``clk``, ``scan_en``, ``test_mode``; functional ``wen``,
       ``waddr[5:0]``, ``wdata[63:0]``, ``wmask[63:0]``, ``ren``,
       ``raddr[5:0]``; BIST ``bist_sel``, ``bist_wen``, ``bist_waddr``,
       ``bist_wdata``, ``bist_ren``, ``bist_raddr``; ``rdata[63:0]``
     - one macro, a clock gate on each of ``wclk`` and ``rclk`` enabled by
       that port's access, BIST port mux (full mask), accesses held off in
       test mode. ``rdata`` is valid the cycle after ``ren``.
   * - ``sram_2p128x64``
     - as above with 7-bit addresses
     -
   * - ``sram_1p256x128``
     - ``clk``, ``scan_en``, ``test_mode``; functional ``ce``, ``we``,
       ``addr[7:0]``, ``wdata[127:0]``; BIST ``bist_sel``, ``bist_ce``,
       ``bist_we``, ``bist_addr``, ``bist_wdata``; ``rdata[127:0]``
     - one macro, one clock gate enabled by ``ce``. ``rdata`` is valid the
       cycle after a read and holds otherwise.

Partition units
---------------

``oht_slot_in``: inputs ``slot_*``; outputs ``in_valid``, ``in_sof``,
``in_data[127:0]``, ``in_dflag[15:0]``, ``in_mfas``, ``in_omfi``,
``in_psi`` (one register stage); ``frame_len[11:0]`` in; ``ferr_inc``
pulse out.

``oht_mfu``: inputs ``in_valid``, ``in_sof``, ``in_mfas``, ``in_omfi``,
``in_psi``, ``mf_len[8:0]``, ``map_chan[80*7-1:0]``, ``map_valid[79:0]``;
outputs ``dloomfi``, ``dmsim``, ``msim[79:0]``, ``msi_acc[80*8-1:0]``,
and events ``pevt_loomfi``, ``pevt_msim`` (one-cycle pulses on change).

``oht_prov``: the slot map and partition RW registers. Inputs from the ring
node: ``reg_wr``, ``reg_addr[13:0]``, ``reg_be[3:0]``, ``reg_wdata``;
``bist_start`` (clears the map); outputs ``map_chan``, ``map_valid``,
``map_change`` (pulse), ``frame_len``, ``mf_len``, ``row_len``,
``err_inj[31:0]``, ``prov_any``, and ``clear_req``/``clear_chan`` towards
the context pipeline and trace unit.

``oht_sdm``: inputs ``in_valid``, ``in_sof``, ``in_data``, ``in_dflag``,
``map_chan``, ``map_valid``, ``map_change``; outputs the slot word stream
``sw_valid``, ``sw_data[127:0]``, ``sw_dflag[15:0]``, ``sw_chan[6:0]``,
``sw_idx[2:0]`` (r), ``sw_n[3:0]`` (n), and ``sw_flush`` (pulse on a slip),
``slip`` (pulse), ``sched_pend``, ``perf_words``, ``perf_periods``
(snapshot on ``perf_snap``). Holds the eight ``sram_2p64x64`` and the flag
arrays. BIST port signals for its banks come in from ``oht_bist``.

``oht_cro``: inputs the slot word stream and ``sw_flush``; outputs
``cw_valid``, ``cw_chan[6:0]``, ``cw_data[127:0]``, ``cw_dflag[15:0]``.

``oht_ctx`` (with ``oht_ohp``, ``oht_secded_enc``, ``oht_secded_dec``):
inputs the channel word stream, ``row_len``, ``err_inj`` and
``err_inj_clr`` (out, clears the arm bit), register operations
``op_valid``, ``op_kind[1:0]`` (0 read, 1 read-clear, 2 clear channel),
``op_chan[6:0]``, ``op_field[1:0]``; outputs ``op_ready`` (operation
taken, only in a cycle with no channel word), ``op_done``, ``op_rdata``;
channel events ``cevt_valid``, ``cevt_chan``, ``cevt_code[5:0]``,
``cevt_state[15:0]``; TTI updates ``tti_valid``, ``tti_chan``,
``tti_idx[5:0]``, ``tti_byte[7:0]``; ``ecc_corr_inc``,
``ecc_uncorr_inc``. Holds the three ``sram_2p128x64``.

``oht_ttu``: inputs TTI updates, ``clear_req``/``clear_chan``, ring
access ``tr_valid``, ``tr_write``, ``tr_chan``, ``tr_word[4:0]``,
``tr_be``, ``tr_wdata``; outputs ``tr_done``, ``tr_rdata``, ``tr_error``;
TIM events ``tevt_valid``, ``tevt_chan``, ``tevt_dtim``. Holds the four
``sram_1p256x128``.

``oht_evq``: inputs channel events from ``oht_ctx``, TIM events from
``oht_ttu``, partition events (``pevt_loomfi``, ``pevt_msim``, ``slip``
with ``dloomfi``, ``dmsim``), ``clear_req``/``clear_chan`` (resets the
channel's state to ``dLOF = 1``), ``part_id``; outputs ``evt_valid``,
``evt_data``, input ``evt_ready``; ``coal_inc``.

``oht_ring_node``: ring in and out; towards the units, local register
reads and writes (``oht_prov`` and the counters), context operations,
trace accesses. Answers in place.

``oht_bist``: ``bist_en`` in; the BIST ports of all 15 SRAM wrappers;
``bist_done``, ``bist_fail[14:0]``.

Top units
---------

``oht_ahb_slave`` (AHB domain): AHB ports, top registers; towards the
crossing ``req`` (level, toggling protocol is not used), ``req_write``,
``req_part``, ``req_addr``, ``req_be``, ``req_wdata``; from it ``busy``
(synchronized), ``ack`` (synchronized), ``resp_error``, ``resp_rdata``,
``core_in_reset`` (synchronized).

``oht_ahb_cdc`` (core side): takes the synchronized request, drives the
ring master and raises busy while it holds a request.

``oht_ring_master``: one request at a time around the ring.

``oht_evt_merge``: eight event streams, round robin, 16-entry FIFO,
``evt_*`` ports.

``oht_tap``: TAP controller, IR, IDCODE, BYPASS, MBIST_START,
MBIST_RESULT; ``bist_req`` out (``jtag_tck`` domain), ``bist_done[7:0]``
and ``bist_fail[119:0]`` in (synchronized inside).
