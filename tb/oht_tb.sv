`timescale 1ns/1ps

module oht_tb;
  import oht_model::*;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_START  = 4'h8;
  localparam logic [3:0] IR_MBIST_RESULT = 4'h9;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  localparam int GATE_HOLD_CYCLES = 256;
  localparam int MULTIFRAME_CYCLES = 2793;  // 8-slot channel, 64-byte frames, 11 words in 12 cycles
  localparam int RING_CYCLES = 24;          // ring latency ahead of a snapshot and behind a read
  localparam int LOF_CYCLES = 300;          // slot input to event output, two blocks and the pipeline
  localparam int TIM_CHANGES = 12;          // dTIM changes timed on one channel in run trace
  localparam int TIM_SPREAD = 3;            // cycles between their shortest and longest latency
  localparam int SERVE_FILL = 35;           // words of one partition that the event path holds with evt_ready low
  localparam int SERVE_TRIES = 5;           // release delays swept around the cycle of the clear
  localparam int SERVE_REQ_EDGES = 1;       // AHB edges from a write's address phase to its request level
  localparam int SERVE_FIRST_DELAY = 13;    // core cycles from the request's first sample to the first release

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  realtime core_period = 1.111;
  realtime core_high = 0.556;
  realtime core_low = 0.555;

  // DEFRAMERS
  logic         slot_valid [8];
  logic         slot_sof [8];
  logic [127:0] slot_data [8];
  logic [15:0]  slot_dflag [8];
  logic [7:0]   slot_mfas [8];
  logic [7:0]   slot_omfi [8];
  logic [7:0]   slot_psi [8];

  // EVENTS
  logic        evt_valid;
  logic [31:0] evt_data;
  logic        evt_ready = 1'b0;

  // AHB
  logic        ahb_hsel;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [19:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // JTAG
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_trst_n;
  logic jtag_tdo;

  // TEST PORTS
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  oht_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slot0_valid   (slot_valid[0]),
    .slot0_sof     (slot_sof[0]),
    .slot0_data    (slot_data[0]),
    .slot0_dflag   (slot_dflag[0]),
    .slot0_mfas    (slot_mfas[0]),
    .slot0_omfi    (slot_omfi[0]),
    .slot0_psi     (slot_psi[0]),
    .slot1_valid   (slot_valid[1]),
    .slot1_sof     (slot_sof[1]),
    .slot1_data    (slot_data[1]),
    .slot1_dflag   (slot_dflag[1]),
    .slot1_mfas    (slot_mfas[1]),
    .slot1_omfi    (slot_omfi[1]),
    .slot1_psi     (slot_psi[1]),
    .slot2_valid   (slot_valid[2]),
    .slot2_sof     (slot_sof[2]),
    .slot2_data    (slot_data[2]),
    .slot2_dflag   (slot_dflag[2]),
    .slot2_mfas    (slot_mfas[2]),
    .slot2_omfi    (slot_omfi[2]),
    .slot2_psi     (slot_psi[2]),
    .slot3_valid   (slot_valid[3]),
    .slot3_sof     (slot_sof[3]),
    .slot3_data    (slot_data[3]),
    .slot3_dflag   (slot_dflag[3]),
    .slot3_mfas    (slot_mfas[3]),
    .slot3_omfi    (slot_omfi[3]),
    .slot3_psi     (slot_psi[3]),
    .slot4_valid   (slot_valid[4]),
    .slot4_sof     (slot_sof[4]),
    .slot4_data    (slot_data[4]),
    .slot4_dflag   (slot_dflag[4]),
    .slot4_mfas    (slot_mfas[4]),
    .slot4_omfi    (slot_omfi[4]),
    .slot4_psi     (slot_psi[4]),
    .slot5_valid   (slot_valid[5]),
    .slot5_sof     (slot_sof[5]),
    .slot5_data    (slot_data[5]),
    .slot5_dflag   (slot_dflag[5]),
    .slot5_mfas    (slot_mfas[5]),
    .slot5_omfi    (slot_omfi[5]),
    .slot5_psi     (slot_psi[5]),
    .slot6_valid   (slot_valid[6]),
    .slot6_sof     (slot_sof[6]),
    .slot6_data    (slot_data[6]),
    .slot6_dflag   (slot_dflag[6]),
    .slot6_mfas    (slot_mfas[6]),
    .slot6_omfi    (slot_omfi[6]),
    .slot6_psi     (slot_psi[6]),
    .slot7_valid   (slot_valid[7]),
    .slot7_sof     (slot_sof[7]),
    .slot7_data    (slot_data[7]),
    .slot7_dflag   (slot_dflag[7]),
    .slot7_mfas    (slot_mfas[7]),
    .slot7_omfi    (slot_omfi[7]),
    .slot7_psi     (slot_psi[7]),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  oht_tb_ahb u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .haddr     (ahb_haddr),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  oht_tb_jtag u_jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  // MODEL
  partition_model part [8];

  string test_name = "";
  int failures = 0;
  longint cycle = 0;
  bit finished = 0;

  bit traffic [8];
  int valid_phase [8];
  int gap_permille [8];
  int stall_word [8];       // block word after which the deframer stalls once, or -1
  int stall_length [8];
  longint stall_end [8];
  longint words_sent [8];

  int ready_mode = READY_HIGH;
  bit monitor_on = 0;
  bit core_in_reset = 1;
  longint core_reset_cycle = 0;
  longint core_release_cycle = 0;
  longint bist_start_cycle = 0;
  longint events_taken = 0;
  longint last_event_cycle = 0;
  logic [15:0] last_value [8][128];
  logic [31:0] last_word [8][128];
  int words_of [8][128];                    // words taken per channel, and STATE words among them
  int state_words_of [8][128];
  int merge_part = -1;                      // channel whose merged words are counted
  int merge_chan = 0;
  int merged_words = 0;
  int merge_state_words = 0;
  longint tim_cycle [8][80];
  longint quiet_until [8][80];
  bit wild [8][80];
  bit lof_timed [8][80];
  longint lof_latency = 0;
  bit ecc_allowed [8];
  int ecc_unreported [8];
  int slip_unreported [8];
  int loomfi_rises [8];
  int traces_done = 0;

  // CHECKS
  function automatic void fail(string message);
    failures++;
    $display("%0t ns ERROR %s", $realtime, message);
    if (failures >= 25) begin
      $display("%0t ns too many failures, run stopped", $realtime);
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", failures, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0t ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("AHB accesses %0d, events %0d", u_ahb.accesses, events_taken);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", failures, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    for (int p = 0; p < 8; p++) begin
      part[p] = new(p);
      traffic[p] = 0;
      valid_phase[p] = p;
      gap_permille[p] = 0;
      stall_word[p] = -1;
      stall_length[p] = 0;
      stall_end[p] = 0;
      words_sent[p] = 0;
      slot_valid[p] = 1'b0;
      slot_sof[p] = 1'b0;
      slot_data[p] = '0;
      slot_dflag[p] = '0;
      slot_mfas[p] = '0;
      slot_omfi[p] = '0;
      slot_psi[p] = '0;
      ecc_allowed[p] = 0;
      ecc_unreported[p] = 0;
      slip_unreported[p] = 0;
      loomfi_rises[p] = 0;
      for (int c = 0; c < 128; c++)
        last_value[p][c] = 16'h0001;
      for (int c = 0; c < 80; c++) begin
        quiet_until[p][c] = 0;
        wild[p][c] = 0;
        tim_cycle[p][c] = 0;
      end
    end
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial forever #1.0 ahb_hclk = ~ahb_hclk;

  // DEFRAMERS AND EVENT SINK
  always @(negedge core_clk) begin
    logic [127:0] data;
    logic [15:0] flags;
    logic sof;
    logic [7:0] mfas;
    logic [7:0] omfi;
    logic [7:0] psi;
    cycle++;
    for (int p = 0; p < 8; p++) begin
      part[p].cycle = cycle;
      if (traffic[p] && (cycle + valid_phase[p]) % 12 != 0 && cycle >= stall_end[p] &&
          (gap_permille[p] == 0 || $urandom_range(999) >= gap_permille[p])) begin
        part[p].build_word(data, flags, sof, mfas, omfi, psi);
        if (stall_word[p] == (part[p].block_word + 79) % 80) begin
          stall_end[p] = cycle + 1 + stall_length[p];
          stall_word[p] = -1;
        end
        slot_valid[p] = 1'b1;
        slot_sof[p] = sof;
        slot_data[p] = data;
        slot_dflag[p] = flags;
        slot_mfas[p] = mfas;
        slot_omfi[p] = omfi;
        slot_psi[p] = psi;
        words_sent[p]++;
      end else begin
        slot_valid[p] = 1'b0;
        slot_sof[p] = 1'b0;
      end
    end

    case (ready_mode)
      READY_HIGH: evt_ready = 1'b1;
      READY_LOW:  evt_ready = 1'b0;
      default:    evt_ready = 1'(($urandom & 3) != 0);
    endcase
    if (monitor_on && evt_valid && evt_ready)
      take_event(evt_data);
    if (monitor_on && core_in_reset && cycle > core_reset_cycle + 4 && evt_valid)
      fail("evt_valid high while the core domain is in reset");
  end

  // EVENT CHECKS
  function automatic void take_event(logic [31:0] word);
    int p;
    int c;
    logic [5:0] code;
    logic [15:0] value;
    odu_receiver rx;
    p = int'(word[31:29]);
    c = int'(word[28:22]);
    code = word[21:16];
    value = word[15:0];
    events_taken++;
    last_event_cycle = cycle;
    last_word[p][c] = word;
    words_of[p][c]++;
    if (code == CODE_STATE)
      state_words_of[p][c]++;

    if (c == PART_CHANNEL) begin
      if (!(code inside {CODE_MSIM, CODE_SLIP, CODE_LOOMFI, CODE_STATE}))
        fail($sformatf("event P%0d partition: code 0x%02x is not a partition code (word 0x%08x)", p, code, word));
      if (value[15:3] != 0)
        fail($sformatf("event P%0d partition: value 0x%04x has reserved bits", p, value));
      if (!part[p].seen_part[value[1:0]])
        fail($sformatf("event P%0d partition code 0x%02x: value 0x%04x, dLOOMFI/dMSIM never had that value",
                       p, code, value));
      if (value[2] || code == CODE_SLIP) begin
        if (part[p].slip_count == 0 && slip_unreported[p] == 0)
          fail($sformatf("event P%0d partition code 0x%02x: slip reported but none sent", p, code));
        if (slip_unreported[p] > 0)
          slip_unreported[p]--;
      end
      if (value[0] && !last_value[p][c][0])
        loomfi_rises[p]++;
      last_value[p][c] = value;
      return;
    end

    if (c >= 80) begin
      fail($sformatf("event P%0d channel %0d out of range (word 0x%08x)", p, c, word));
      return;
    end
    if (!(code inside {CODE_LOF, CODE_BDI, CODE_STAT, CODE_TIM, CODE_ECC, CODE_STATE}))
      fail($sformatf("event P%0d ch%0d: code 0x%02x is not a channel code", p, c, code));
    if (value[15:7] != 0)
      fail($sformatf("event P%0d ch%0d: value 0x%04x has reserved bits", p, c, value));
    if (!part[p].provisioned[c] && cycle > quiet_until[p][c])
      fail($sformatf("event P%0d ch%0d code 0x%02x value 0x%04x from a channel that is not provisioned",
                     p, c, code, value));
    if (value[6] || code == CODE_ECC) begin
      if (!ecc_allowed[p])
        fail($sformatf("event P%0d ch%0d code 0x%02x value 0x%04x: ECC reported, none injected", p, c, code, value));
      else begin
        if (ecc_unreported[p] > 0)
          ecc_unreported[p]--;
        wild[p][c] = 1;
      end
    end
    rx = part[p].receiver[c];
    if (!wild[p][c] && !rx.value_possible(value))
      fail($sformatf("event P%0d ch%0d code 0x%02x: value 0x%04x is not a state the channel had",
                     p, c, code, value));

    // A timed channel's dLOF change must follow the model's by no more than the path through the
    // partition, so an alignment that comes a frame late fails.
    if (lof_timed[p][c] && value[0] != last_value[p][c][0]) begin
      if (value[0] != (rx.align != IN_FRAME))
        fail($sformatf("event P%0d ch%0d: dLOF %0d, but the channel is in alignment state %0d", p, c, value[0],
                       rx.align));
      else if (cycle - rx.lof_cycle > LOF_CYCLES)
        fail($sformatf("event P%0d ch%0d: dLOF %0d reported %0d cycles after the channel's change", p, c, value[0],
                       cycle - rx.lof_cycle));
      if (cycle - rx.lof_cycle > lof_latency)
        lof_latency = cycle - rx.lof_cycle;
    end
    // A word of another code that changes dTIM carries a merged TIM event.
    if (p == merge_part && c == merge_chan) begin
      if (code == CODE_STATE)
        merge_state_words++;
      else if (code != CODE_TIM && value[5] != last_value[p][c][5])
        merged_words++;
    end
    if (value[5] != last_value[p][c][5])
      tim_cycle[p][c] = cycle;
    last_value[p][c] = value & 16'h003F;
  endfunction

  // REGISTER ACCESS
  function automatic logic [19:0] part_address(int p, int word);
    return {1'b0, 3'(p), 14'(word), 2'b00};
  endfunction

  // One process drives every access, so that call sites stay small.
  typedef struct packed {
    logic        write;
    logic [19:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic        aligned;
  } ahb_request_t;

  ahb_request_t ahb_request = '0;
  logic [31:0] ahb_result = '0;
  int ahb_resp = OKAY;
  event ahb_start;
  event ahb_end;

  // Every access spends at least one clock edge, so the caller waits on ahb_end in time.
  initial forever begin
    logic [31:0] data;
    int resp;
    @(ahb_start);
    u_ahb.access(ahb_request.write, ahb_request.address, ahb_request.size, ahb_request.data,
                 ahb_request.aligned, data, resp);
    ahb_result = data;
    ahb_resp = resp;
    ->ahb_end;
  end

  task automatic ahb_access(bit write, logic [19:0] address, logic [2:0] size, logic [31:0] data, bit aligned,
                            output logic [31:0] rdata, output int resp);
    ahb_request = {write, address, size, data, aligned};
    ->ahb_start;
    @(ahb_end);
    rdata = ahb_result;
    resp = ahb_resp;
  endtask

  task automatic ahb_write(logic [19:0] address, logic [31:0] data, logic [2:0] size, output int resp);
    logic [31:0] unused;
    ahb_access(1'b1, address, size, data, 1'b0, unused, resp);
  endtask

  task automatic ahb_read(logic [19:0] address, output logic [31:0] data, output int resp);
    ahb_access(1'b0, address, 3'd2, 32'd0, 1'b0, data, resp);
  endtask

  task automatic reg_write(int p, int word, logic [31:0] data);
    int resp;
    ahb_write(part_address(p, word), data, 3'd2, resp);
    if (resp != OKAY)
      fail($sformatf("write P%0d word 0x%04x = 0x%08x: response %0d", p, word, data, resp));
  endtask

  task automatic reg_read(int p, int word, output logic [31:0] data);
    int resp;
    ahb_read(part_address(p, word), data, resp);
    if (resp != OKAY)
      fail($sformatf("read P%0d word 0x%04x: response %0d", p, word, resp));
  endtask

  task automatic expect_reg(int p, int word, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(p, word, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("P%0d %s (word 0x%04x): expected 0x%08x, got 0x%08x (mask 0x%08x)",
                     p, what, word, expected & mask, data & mask, mask));
  endtask

  task automatic expect_error(logic [19:0] address, bit write, string what);
    logic [31:0] data;
    int resp;
    if (write)
      ahb_write(address, 32'h5A5A_5A5A, 3'd2, resp);
    else
      ahb_read(address, data, resp);
    if (resp != ERROR)
      fail($sformatf("%s at 0x%05x: expected an ERROR response, got %0d", what, address, resp));
  endtask

  task automatic top_expect(logic [19:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    int resp;
    ahb_read(address, data, resp);
    if (resp != OKAY || data != expected)
      fail($sformatf("%s: expected 0x%08x OKAY, got 0x%08x response %0d", what, expected, data, resp));
  endtask

  // WAITS
  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_words(int p, longint count);
    longint target;
    target = words_sent[p] + count;
    while (words_sent[p] < target)
      @(negedge core_clk);
  endtask

  task automatic wait_frames(int p, int c, int count);
    int target;
    target = part[p].source[c].frame + count;
    while (part[p].source[c].frame < target)
      @(negedge core_clk);
  endtask

  // Waits until no event has left for a while, with evt_ready high.
  task automatic drain_events();
    longint start;
    ready_mode = READY_HIGH;
    start = cycle;
    while (cycle - last_event_cycle < 300 || cycle - start < 300) begin
      if (cycle - start > 20000) begin
        fail("events still leaving after 20000 cycles");
        break;
      end
      @(negedge core_clk);
    end
  endtask

  // RESET AND SET-UP
  // Resets start high and fall after a nanosecond, so that asynchronous-reset flops see an edge in
  // two-state simulation too.
  task automatic start_run(realtime limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s passed %0.1f us", test_name, limit_us));
        finish_run();
      end
    join_none
    #1.0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    u_jtag.trst_n = 1'b0;
    core_in_reset = 1;
    wait_cycles(12);
    u_jtag.trst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_cycles(4);
    core_in_reset = 0;
    for (int p = 0; p < 8; p++)
      part[p].in_reset = 0;
    wait_core_ready();
    monitor_on = 1;
  endtask

  // TOP_STATUS bit 0 shows the synchronized core reset.
  task automatic wait_core_ready();
    logic [31:0] data;
    int resp;
    for (int i = 0; i < 40; i++) begin
      ahb_read(20'h80008, data, resp);
      if (resp == OKAY && !data[0])
        return;
    end
    fail("TOP_STATUS still shows the core domain in reset");
  endtask

  task automatic configure(int p, int frame_len, int mf_len, int row_len);
    if (frame_len != 950) begin
      reg_write(p, REG_FRAME_LEN, frame_len);
      part[p].frame_len = frame_len;
    end
    if (mf_len != 256) begin
      reg_write(p, REG_MF_LEN, mf_len);
      part[p].mf_len = mf_len;
    end
    reg_write(p, REG_ROW_LEN, row_len);
    part[p].row_len = row_len;
    part[p].tx_frame_len = frame_len;
    part[p].tx_mf_len = mf_len;
    part[p].tx_mfas = 8'(int'(part[p].tx_mfas) % mf_len);
  endtask

  // The STATE word of a clear that changes the channel's state can leave before the write's
  // response, while the model still holds the channel unprovisioned.
  task automatic provision(int p, int channel, int slots [$]);
    if (quiet_until[p][channel] < cycle + 200)
      quiet_until[p][channel] = cycle + 200;
    foreach (slots[i]) begin
      reg_write(p, REG_SLOT_MAP + slots[i], {24'd0, 1'b1, 7'(channel)});
      part[p].write_map(slots[i], {1'b1, 7'(channel)});
    end
    last_value[p][channel] = 16'h0001;
    wild[p][channel] = 0;
  endtask

  task automatic provision_range(int p, int channel, int first, int count);
    int slots [$];
    for (int i = 0; i < count; i++)
      slots.push_back(first + i);
    provision(p, channel, slots);
  endtask

  task automatic start_traffic(int p);
    traffic[p] = 1;
  endtask

  // The read side takes a new schedule one block after the write side.
  task automatic settle(int p);
    logic [31:0] status;
    for (int i = 0; i < 30; i++) begin
      wait_cycles(120);
      reg_read(p, REG_STATUS, status);
      if (!status[2]) begin
        part[p].activate_all();
        return;
      end
    end
    fail($sformatf("P%0d STATUS.SCHED_PEND still high 3600 cycles after the last map write", p));
    part[p].activate_all();
  endtask

  task automatic settle_all();
    for (int p = 0; p < 8; p++)
      if (traffic[p])
        settle(p);
  endtask

  // Stuff bytes flush every word in flight without moving any channel.
  task automatic quiesce();
    for (int p = 0; p < 8; p++)
      part[p].hold(1);
    wait_cycles(420);
  endtask

  task automatic resume();
    for (int p = 0; p < 8; p++)
      part[p].hold(0);
  endtask

  // Channels frame in 16-byte rows and then take the service row length. With every source held
  // no channel byte is in flight at the write, and a channel goes on in its row and column, so it
  // stays in frame. The return waits until every channel is past the overhead columns of its row
  // and the pipeline holds only payload.
  task automatic service_rows();
    bit overhead;
    quiesce();
    for (int p = 0; p < 8; p++) begin
      if (!traffic[p])
        continue;
      for (int c = 0; c < 80; c++)
        if (part[p].provisioned[c] && part[p].receiver[c].align != IN_FRAME)
          fail($sformatf("P%0d ch%0d not in frame before the rows lengthen", p, c));
      reg_write(p, REG_ROW_LEN, 3824);
      part[p].change_row_len(3824);
    end
    resume();
    do begin
      @(negedge core_clk);
      overhead = 0;
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < 80; c++)
          if (traffic[p] && part[p].provisioned[c] && part[p].source[c].col < 14)
            overhead = 1;
    end while (overhead);
    wait_cycles(LOF_CYCLES);
  endtask

  // Waits until every provisioned channel of the running partitions has been in frame for the
  // given number of whole frames.
  task automatic wait_in_frame(int frames);
    bit waiting;
    do begin
      @(negedge core_clk);
      waiting = 0;
      for (int p = 0; p < 8; p++)
        for (int c = 0; c < 80; c++)
          if (traffic[p] && part[p].provisioned[c] && part[p].receiver[c].frames_in_frame < frames)
            waiting = 1;
    end while (waiting);
  endtask

  task automatic set_expected(int p, int c, logic [7:0] value [32]);
    for (int w = 0; w < 8; w++) begin
      reg_write(p, trace_word(c, TTI_EXP + w),
                {value[4 * w + 3], value[4 * w + 2], value[4 * w + 1], value[4 * w]});
      for (int k = 0; k < 4; k++)
        part[p].receiver[c].set_expected(4 * w + k, value[4 * w + k]);
    end
  endtask

  // One word of expected TTI as the channel sends it, with the lowest bit of byte 'wrong' inverted
  // where that byte is in the word.
  task automatic expected_word(int p, int c, int word, int wrong);
    logic [7:0] value [4];
    for (int k = 0; k < 4; k++) begin
      value[k] = part[p].source[c].tti[4 * word + k];
      if (4 * word + k == wrong)
        value[k] = value[k] ^ 8'h01;
    end
    reg_write(p, trace_word(c, TTI_EXP + word), {value[3], value[2], value[1], value[0]});
    for (int k = 0; k < 4; k++)
      part[p].receiver[c].set_expected(4 * word + k, value[k]);
  endtask

  function automatic void make_tti(int seed, output logic [7:0] value [64]);
    for (int i = 0; i < 64; i++)
      value[i] = 8'((seed * 37 + i * 11 + 1) & 8'hFF);
    value[0] = 8'h00;
    value[16] = 8'h00;
  endfunction

  task automatic channel_tti(int p, int c, int seed);
    logic [7:0] tti [64];
    logic [7:0] expected [32];
    make_tti(seed, tti);
    part[p].source[c].tti = tti;
    for (int i = 0; i < 32; i++)
      expected[i] = tti[i];
    set_expected(p, c, expected);
  endtask

  // CHANNEL AND PARTITION CHECKS
  task automatic check_channel(int p, int c);
    odu_receiver rx;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] data;
    rx = part[p].receiver[c];
    expected = {22'd0, 2'(rx.align), 3'b000, rx.value()[4:0]};
    reg_read(p, channel_word(c, CH_STATUS), data);
    if (data != expected)
      fail($sformatf("P%0d ch%0d CH_STATUS: expected 0x%03x, got 0x%03x (frames in frame %0d)",
                     p, c, expected, data, rx.frames_in_frame));
    reg_read(p, channel_word(c, CH_BIP_CNT), data);
    if (data != 32'(rx.bip_count))
      fail($sformatf("P%0d ch%0d CH_BIP_CNT: expected %0d, got %0d", p, c, rx.bip_count, data));
    rx.bip_count = 0;
    reg_read(p, channel_word(c, CH_BEI_CNT), data);
    if (data != 32'(rx.bei_count))
      fail($sformatf("P%0d ch%0d CH_BEI_CNT: expected %0d, got %0d", p, c, rx.bei_count, data));
    rx.bei_count = 0;
    if (rx.align != SEARCH) begin
      reg_read(p, channel_word(c, CH_POS), data);
      if (data != 32'(rx.pos))
        fail($sformatf("P%0d ch%0d CH_POS: expected %0d, got %0d", p, c, rx.pos, data));
    end
  endtask

  // Clears both counters and ignores their values, after errors the model can't time.
  task automatic clear_counters(int p, int c);
    logic [31:0] data;
    reg_read(p, channel_word(c, CH_BIP_CNT), data);
    reg_read(p, channel_word(c, CH_BEI_CNT), data);
    part[p].receiver[c].bip_count = 0;
    part[p].receiver[c].bei_count = 0;
  endtask

  task automatic check_status_live(int p, int c);
    logic [31:0] data;
    reg_read(p, channel_word(c, CH_STATUS), data);
    if (!wild[p][c] && !part[p].receiver[c].status_possible(data))
      fail($sformatf("P%0d ch%0d CH_STATUS 0x%03x is not a state the channel had", p, c, data));
  endtask

  // In service rows a short window holds no FAS and no overhead byte of a channel that is past
  // them, so its state stands still and the read must return exactly that.
  task automatic check_status_steady(int p, int c);
    logic [31:0] data;
    logic [31:0] expected;
    odu_receiver rx;
    rx = part[p].receiver[c];
    expected = {22'd0, 2'(rx.align), 3'b000, rx.value()[4:0]};
    reg_read(p, channel_word(c, CH_STATUS), data);
    if (data != expected)
      fail($sformatf("P%0d ch%0d CH_STATUS 0x%03x in service rows, expected 0x%03x", p, c, data, expected));
  endtask

  // dLOOMFI and dMSIM may change while the read travels, so either end of it is accepted.
  task automatic check_status(int p);
    logic [31:0] data;
    logic [31:0] early;
    logic [31:0] late;
    early = {28'd0, part[p].bist_active, 1'b0, part[p].dmsim, part[p].dloomfi};
    reg_read(p, REG_STATUS, data);
    late = {28'd0, part[p].bist_active, 1'b0, part[p].dmsim, part[p].dloomfi};
    data[2] = 1'b0;
    if (data != early && data != late)
      fail($sformatf("P%0d STATUS: expected 0x%08x, got 0x%08x (SCHED_PEND not judged)", p, early, data));
  endtask

  task automatic check_counts(int p);
    expect_reg(p, REG_ECC_CORR, part[p].ecc_corr, 32'hFFFF_FFFF, "ECC_CORR_CNT");
    expect_reg(p, REG_ECC_UNCORR, part[p].ecc_uncorr, 32'hFFFF_FFFF, "ECC_UNCORR_CNT");
    part[p].ecc_corr = 0;
    part[p].ecc_uncorr = 0;
  endtask

  task automatic check_partition(int p);
    logic [31:0] data;
    check_status(p);
    expect_reg(p, REG_ECC_CORR, part[p].ecc_corr, 32'hFFFF_FFFF, "ECC_CORR_CNT");
    expect_reg(p, REG_ECC_UNCORR, part[p].ecc_uncorr, 32'hFFFF_FFFF, "ECC_UNCORR_CNT");
    expect_reg(p, REG_SLIP_CNT, part[p].slip_count, 32'hFFFF_FFFF, "SLIP_CNT");
    expect_reg(p, REG_HO_FERR_CNT, part[p].ferr_count, 32'hFFFF_FFFF, "HO_FERR_CNT");
    part[p].ecc_corr = 0;
    part[p].ecc_uncorr = 0;
    part[p].slip_count = 0;
    part[p].ferr_count = 0;
    for (int w = 0; w < 3; w++) begin
      logic [31:0] expected;
      expected = '0;
      for (int b = 0; b < 32; b++)
        if (32 * w + b < 80)
          expected[b] = part[p].slot_mismatch(32 * w + b);
      expect_reg(p, REG_MSIM + w, expected, 32'hFFFF_FFFF, $sformatf("MSIM[%0d]", w));
    end
  endtask

  task automatic check_msi(int p, int first_word, int count);
    for (int w = first_word; w < first_word + count; w++) begin
      logic [31:0] expected;
      for (int k = 0; k < 4; k++)
        expected[8 * k +: 8] = part[p].accepted[4 * w + k];
      expect_reg(p, REG_MSI + w, expected, 32'hFFFF_FFFF, $sformatf("MSI[%0d]", w));
    end
  endtask

  // Every provisioned channel's last event carries its final state.
  task automatic check_final_states();
    int checked;
    checked = 0;
    for (int p = 0; p < 8; p++) begin
      logic [15:0] expected;
      expected = part[p].part_value();
      if (last_value[p][PART_CHANNEL][1:0] != expected[1:0])
        fail($sformatf("P%0d last partition event 0x%04x, final state 0x%04x", p, last_value[p][PART_CHANNEL],
                       expected));
      if (ecc_unreported[p] > 0)
        fail($sformatf("P%0d: %0d uncorrectable context errors never reported", p, ecc_unreported[p]));
      if (slip_unreported[p] > 0)
        fail($sformatf("P%0d: slip never reported", p));
      for (int c = 0; c < 80; c++) begin
        odu_receiver rx;
        logic [15:0] mask;
        if (!part[p].provisioned[c] || !part[p].source[c].active)
          continue;
        rx = part[p].receiver[c];
        mask = rx.dtim_certain() ? 16'h003F : 16'h001F;
        if ((last_value[p][c] & mask) != (rx.value() & mask))
          fail($sformatf("P%0d ch%0d last event value 0x%04x, final state 0x%04x (mask 0x%02x)",
                         p, c, last_value[p][c], rx.value(), mask));
        checked++;
      end
    end
    note($sformatf("final state of %0d channels checked", checked));
  endtask

  task automatic settle_wild();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 80; c++)
        wild[p][c] = 0;
  endtask

  // TAP
  task automatic tap_start();
    u_jtag.running = 1;
    u_jtag.reset_by_tms();
  endtask

  // IDCODE goes in and out through Pause-IR and Pause-DR, other scans take the direct path.
  task automatic tap_idcode();
    logic [3:0] captured;
    logic [127:0] out;
    u_jtag.ir_scan_paused(IR_IDCODE, captured);
    if (captured != 4'b0101)
      fail($sformatf("TAP IR capture 0x%0x through Pause-IR, expected 0x5", captured));
    u_jtag.dr_scan_paused(32, '0, out);
    if (out[31:0] != 32'h10A7_0001)
      fail($sformatf("IDCODE 0x%08x through Pause-DR", out[31:0]));
  endtask

  task automatic tap_bypass();
    logic [3:0] captured;
    logic [127:0] out;
    logic [127:0] pattern;
    u_jtag.ir_scan(IR_BYPASS, captured);
    pattern = {96'd0, 32'hC3A5_0F96};
    u_jtag.dr_scan(33, pattern, out);
    if (out[0] != 1'b0 || out[32:1] != pattern[31:0])
      fail($sformatf("BYPASS returned 0x%09x for 0x%08x", out[32:0], pattern[31:0]));
  endtask

  task automatic tap_bist(bit start);
    logic [3:0] captured;
    logic [127:0] out;
    u_jtag.ir_scan(IR_MBIST_START, captured);
    u_jtag.dr_scan(1, {127'd0, start}, out);
  endtask

  task automatic tap_result(output logic [127:0] result);
    logic [3:0] captured;
    u_jtag.ir_scan(IR_MBIST_RESULT, captured);
    u_jtag.dr_scan(128, '0, result);
  endtask

  task automatic bist_begin();
    tap_bist(1'b1);
    bist_start_cycle = cycle;
    for (int p = 0; p < 8; p++) begin
      part[p].start_bist();
      for (int c = 0; c < 80; c++)
        quiet_until[p][c] = cycle + 400;
    end
  endtask

  task automatic bist_wait_pass();
    logic [14:0] expected [8];
    expected = '{default: '0};
    bist_wait_result(expected);
  endtask

  // The run takes 2,566 core cycles, so the first result scan waits for it.
  task automatic bist_wait_result(logic [14:0] expected [8]);
    logic [127:0] result;
    bit done;
    while (cycle < bist_start_cycle + 2600)
      @(negedge core_clk);
    done = 0;
    for (int i = 0; i < 40 && !done; i++) begin
      tap_result(result);
      done = 1;
      for (int p = 0; p < 8; p++)
        done = done & result[16 * p + 15];
    end
    if (!done)
      fail($sformatf("MBIST not done on every partition: result 0x%032x", result));
    for (int p = 0; p < 8; p++)
      if (result[16 * p +: 15] != expected[p])
        fail($sformatf("MBIST P%0d fail bits 0x%04x, expected 0x%04x", p, result[16 * p +: 15], expected[p]));
    note($sformatf("MBIST result 0x%032x", result));
  endtask

  task automatic bist_end(bit check);
    logic [127:0] result;
    tap_bist(1'b0);
    for (int p = 0; p < 8; p++)
      part[p].bist_active = 0;
    if (!check)
      return;
    tap_result(result);
    for (int p = 0; p < 8; p++)
      if (result[16 * p +: 16] != 0)
        fail($sformatf("MBIST_RESULT P%0d reads 0x%04x after bist_en fell", p, result[16 * p +: 16]));
  endtask

  // CHANNEL HELPERS
  task automatic odu0(int p, int c, int slot, int stuff);
    int slots [$];
    slots.push_back(slot);
    provision(p, c, slots);
    part[p].source[c].stuff_permille = stuff;
  endtask

  task automatic oduflex(int p, int c, int slots [$], int stuff);
    provision(p, c, slots);
    part[p].source[c].stuff_permille = stuff;
  endtask

  function automatic int frame_of(int p, int c);
    return part[p].source[c].frame;
  endfunction

  // A run of frames from the given one with one PM field set.
  function automatic void plan_stat(int p, int c, int first, int count, int value);
    for (int f = first; f < first + count; f++)
      part[p].source[c].plan_stat[f] = value;
  endfunction

  function automatic void plan_bdi(int p, int c, int first, int count, int value);
    for (int f = first; f < first + count; f++)
      part[p].source[c].plan_bdi[f] = value;
  endfunction

  function automatic void plan_fas(int p, int c, int first, int count);
    for (int f = first; f < first + count; f++)
      part[p].source[c].plan_fas[f] = 1;
  endfunction

  task automatic random_reads(int count, int parts [$], int channels [$]);
    for (int i = 0; i < count; i++) begin
      int p;
      int c;
      p = parts[$urandom_range(parts.size() - 1)];
      c = channels[$urandom_range(channels.size() - 1)];
      check_status_steady(p, c);
    end
  endtask

  // One stall of the deframer after the next block word 0, at which the read side takes the first
  // slot word of the schedule.
  task automatic stall_after_first(int p, int length);
    stall_length[p] = length;
    stall_word[p] = 0;
    while (stall_word[p] >= 0)
      @(negedge core_clk);
  endtask

  // IDLE
  task automatic run_idle();
    int resp;
    int parts [$];
    start_run(80.0);

    // The trace unit writes zeros to its 240 rows after reset, so the measured window opens
    // well after that sweep to leave no SRAM access in it.
    while (cycle < core_release_cycle + 400)
      @(negedge core_clk);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(5000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // top registers
    top_expect(20'h80000, 32'h0A70_0100, "TOP_ID");
    top_expect(20'h80004, 32'h0000_0000, "TOP_SCRATCH after reset");
    ahb_write(20'h80004, 32'hA5C3_0F5A, 3'd2, resp);
    top_expect(20'h80004, 32'hA5C3_0F5A, "TOP_SCRATCH");
    ahb_write(20'h80005, 32'h0000_7E00, 3'd0, resp);
    top_expect(20'h80004, 32'hA5C3_7E5A, "TOP_SCRATCH after a byte write");
    ahb_write(20'h80006, 32'h1234_0000, 3'd1, resp);
    top_expect(20'h80004, 32'h1234_7E5A, "TOP_SCRATCH after a halfword write");
    top_expect(20'h80008, 32'h0000_0000, "TOP_STATUS");

    // partition reset values
    for (int p = 0; p < 8; p++)
      expect_reg(p, REG_ID, {16'h0A70, 13'd0, 3'(p)}, 32'hFFFF_FFFF, "ID");
    parts.push_back(0);
    parts.push_back(5);
    foreach (parts[i]) begin
      int p;
      p = parts[i];
      expect_reg(p, REG_FRAME_LEN, 950, 32'hFFFF_FFFF, "FRAME_LEN");
      expect_reg(p, REG_MF_LEN, 256, 32'hFFFF_FFFF, "MF_LEN");
      expect_reg(p, REG_ROW_LEN, 3824, 32'hFFFF_FFFF, "ROW_LEN");
      expect_reg(p, REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
      expect_reg(p, REG_ERR_INJ, 0, 32'hFFFF_FFFF, "ERR_INJ");
      expect_reg(p, REG_EVT_COAL_CNT, 0, 32'hFFFF_FFFF, "EVT_COAL_CNT");
      reg_write(p, REG_PERF_SNAP, 32'h1);
      expect_reg(p, REG_PERF_WORDS, 0, 32'hFFFF_FFFF, "PERF_WORDS");
      expect_reg(p, REG_PERF_PERIODS, 0, 32'hFFFF_FFFF, "PERF_PERIODS");
      expect_reg(p, REG_SLOT_MAP, 0, 32'hFFFF_FFFF, "SLOT_MAP[0]");
      expect_reg(p, REG_SLOT_MAP + 79, 0, 32'hFFFF_FFFF, "SLOT_MAP[79]");
      check_partition(p);
    end

    // read-write registers
    reg_write(3, REG_MF_LEN, 32'hFFFF_FF52);
    expect_reg(3, REG_MF_LEN, 32'h152, 32'hFFFF_FFFF, "MF_LEN keeps bits 8:0");
    reg_write(3, REG_MF_LEN, 256);
    reg_write(6, REG_SLOT_MAP + 17, 32'h0000_0023);
    expect_reg(6, REG_SLOT_MAP + 17, 32'h23, 32'hFFFF_FFFF, "SLOT_MAP[17] without valid");
    reg_write(6, REG_SLOT_MAP + 17, 32'h0);
    reg_write(4, REG_ERR_INJ, 32'h0001_0203);
    expect_reg(4, REG_ERR_INJ, 32'h0001_0203, 32'hFFFF_FFFF, "ERR_INJ unarmed");
    ahb_write(part_address(4, REG_ERR_INJ) | 20'd1, 32'h0000_4500, 3'd0, resp);
    expect_reg(4, REG_ERR_INJ, 32'h0001_4503, 32'hFFFF_FFFF, "ERR_INJ after a byte 1 write");
    ahb_write(part_address(4, REG_ERR_INJ) | 20'd2, 32'h0203_0000, 3'd1, resp);
    expect_reg(4, REG_ERR_INJ, 32'h0203_4503, 32'hFFFF_FFFF, "ERR_INJ after a halfword 1 write");
    ahb_write(part_address(4, REG_ERR_INJ), 32'h0000_0011, 3'd0, resp);
    expect_reg(4, REG_ERR_INJ, 32'h0203_4511, 32'hFFFF_FFFF, "ERR_INJ after a byte 0 write");
    reg_write(4, REG_ERR_INJ, 32'h0);

    // refused accesses
    expect_error(part_address(2, 'h001), 0, "unused partition word");
    expect_error(part_address(2, 'h00F), 0, "unused partition word");
    expect_error(part_address(7, 'h013), 1, "unused partition word");
    expect_error(part_address(7, 'h150), 1, "beyond SLOT_MAP");
    expect_error(part_address(1, 'h214), 0, "beyond MSI");
    expect_error(part_address(1, 'h3000), 0, "region 3");
    expect_error(part_address(4, channel_word(80, CH_STATUS)), 0, "channel 80");
    expect_error(part_address(4, channel_word(127, CH_POS)), 0, "channel 127");
    expect_error(part_address(4, 'h1004), 0, "channel field 4");
    expect_error(part_address(6, trace_word(80, TTI_ACC)), 0, "trace of channel 80");
    expect_error(part_address(6, trace_word(3, 24)), 1, "trace word 24");
    expect_error(part_address(6, trace_word(3, TTI_ACC + 2)), 1, "write to TTI_ACC");
    expect_error(part_address(2, REG_ID), 1, "write to ID");
    expect_error(part_address(2, REG_PERF_SNAP), 0, "read of PERF_SNAP");
    begin
      logic [31:0] unused;
      ahb_access(1'b1, part_address(3, REG_SLOT_MAP + 9), 3'd2, 32'h0000_00D0, 1'b0, unused, resp);
      if (resp != ERROR)
        fail($sformatf("SLOT_MAP write of channel 80 with valid: response %0d, expected ERROR", resp));
      expect_reg(3, REG_SLOT_MAP + 9, 32'h0, 32'hFFFF_FFFF, "SLOT_MAP[9] after a refused write");
    end
    expect_error(part_address(4, channel_word(9, CH_BIP_CNT)), 1, "write to CH_BIP_CNT");
    expect_error(20'h8000C, 0, "top address 0x8000C");
    begin
      logic [31:0] data;
      ahb_access(1'b0, 20'h80004, 3'd3, 32'd0, 1'b0, data, resp);
      if (resp != ERROR)
        fail($sformatf("doubleword read: response %0d, expected ERROR", resp));
      ahb_access(1'b1, 20'h80005, 3'd1, 32'hFFFF_FFFF, 1'b0, data, resp);
      if (resp != ERROR)
        fail($sformatf("unaligned halfword write: response %0d, expected ERROR", resp));
      ahb_write(20'h80000, 32'h1234_5678, 3'd2, resp);
      if (resp != OKAY)
        fail($sformatf("write to TOP_ID: response %0d, expected OKAY", resp));
      top_expect(20'h80000, 32'h0A70_0100, "TOP_ID after a write");
      top_expect(20'h80004, 32'h1234_7E5A, "TOP_SCRATCH after refused writes");
    end

    if (events_taken != 0)
      fail($sformatf("%0d events in the idle run", events_taken));
  endtask

  // PARTIAL
  task automatic run_partial();
    int parts [$];
    int channels [$];
    longint window_start;
    start_run(150.0);
    for (int p = 0; p < 8; p++) begin
      configure(p, 950, 256, 16);
      for (int c = 0; c < 20; c++) begin
        odu0(p, c, c, 44);
        channels.push_back(c);
      end
      parts.push_back(p);
    end

    // SLOT_MAP writes without byte 0 change nothing. The entry holds a channel with the valid bit
    // clear, so that any change of its channel field shows.
    for (int p = 0; p < 8; p++) begin
      int resp;
      int slot;
      slot = 58 - 3 * p;
      reg_write(p, REG_SLOT_MAP + slot, 32'h0000_0025);
      part[p].write_map(slot, 8'h25);
      ahb_write(part_address(p, REG_SLOT_MAP + slot) | 20'd1, 32'h5A5A_5A5A, 3'd0, resp);
      if (resp != OKAY)
        fail($sformatf("P%0d byte 1 write to SLOT_MAP refused", p));
      ahb_write(part_address(p, REG_SLOT_MAP + slot) | 20'd2, 32'h5A5A_5A5A, 3'd1, resp);
      if (resp != OKAY)
        fail($sformatf("P%0d halfword 1 write to SLOT_MAP refused", p));
      expect_reg(p, REG_SLOT_MAP + slot, 32'h25, 32'hFFFF_FFFF, "SLOT_MAP after byte 1 and halfword 1 writes");
    end

    for (int p = 0; p < 8; p++)
      start_traffic(p);
    settle_all();
    wait_in_frame(1);

    // every channel changes STAT twice with evt_ready low, so that every event queue holds many
    ready_mode = READY_LOW;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 20; c++) begin
        plan_stat(p, c, frame_of(p, c) + 1, 3, 3);
        part[p].source[c].stat = 6;
      end
    wait_frames(0, 0, 7);
    ready_mode = READY_RANDOM;
    wait_cycles(400);
    drain_events();
    for (int p = 0; p < 8; p++) begin
      logic [31:0] data;
      reg_read(p, REG_EVT_COAL_CNT, data);
      if (data == 0)
        fail($sformatf("P%0d EVT_COAL_CNT 0 after a burst with evt_ready low", p));
    end

    // The read side stops at the last of the 20 schedule entries, so a quarter of the 11 input
    // words of a period leave as slot words. Entries past the schedule hold stale slots.
    for (int p = 0; p < 8; p++) begin
      logic [31:0] words;
      logic [31:0] periods;
      longint expected;
      reg_write(p, REG_PERF_SNAP, 32'h1);
      reg_read(p, REG_PERF_WORDS, words);
      reg_read(p, REG_PERF_PERIODS, periods);
      expected = (longint'(periods) * 11 * 20) / 80;
      if (periods < 100 || longint'(words) < expected - 40 || longint'(words) > expected + 40)
        fail($sformatf("P%0d PERF_WORDS %0d in %0d periods, expected %0d for 20 slots", p, words, periods,
                       expected));
    end

    service_rows();
    $display("FIGURE partial_start_ns %0d", longint'($realtime));
    window_start = cycle;
    while (cycle - window_start < 1600)
      random_reads(1, parts, channels);
    $display("FIGURE partial_end_ns %0d", longint'($realtime));

    quiesce();
    for (int c = 0; c < 20; c += 2)
      check_channel(0, c);
    for (int c = 1; c < 20; c += 9)
      check_channel(7, c);
    check_partition(0);
    check_partition(7);
    drain_events();
    check_final_states();
  endtask

  // WORKLOAD
  task automatic run_workload();
    int parts [$];
    int channels [$];
    longint lowest;
    longint window_start;
    for (int c = 0; c < 80; c++)
      channels.push_back(c);
    start_run(400.0);
    for (int p = 0; p < 8; p++) begin
      configure(p, 950, 256, 16);
      for (int c = 0; c < 80; c++)
        odu0(p, c, c, 44);
      parts.push_back(p);
    end
    for (int p = 0; p < 8; p++)
      start_traffic(p);
    settle_all();

    // Three frames in frame give each channel its first BIP-8 compare before the rows lengthen.
    wait_in_frame(3);
    service_rows();

    // register traffic in the free cycles
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    window_start = cycle;
    while (cycle - window_start < 2500) begin
      int p;
      int c;
      logic [31:0] data;
      p = $urandom_range(7);
      c = $urandom_range(79);
      case ($urandom_range(3))
        0: check_status_steady(p, c);
        1: begin
          reg_read(p, channel_word(c, CH_BIP_CNT), data);
          if (data != 0)
            fail($sformatf("P%0d ch%0d CH_BIP_CNT %0d on clean payload", p, c, data));
        end
        2: begin
          data = $urandom;
          reg_write(p, trace_word(c, TTI_EXP + 7), data);
          for (int k = 0; k < 4; k++)
            part[p].receiver[c].set_expected(28 + k, data[8 * k +: 8]);
          expect_reg(p, trace_word(c, TTI_EXP + 7), data, 32'hFFFF_FFFF, "TTI_EXP[7] under traffic");
        end
        default: expect_reg(p, REG_ID, {16'h0A70, 13'd0, 3'(p)}, 32'hFFFF_FFFF, "ID under traffic");
      endcase
    end

    // throughput
    lowest = 1000000;
    for (int p = 0; p < 8; p++) begin
      logic [31:0] words;
      logic [31:0] periods;
      longint figure;
      reg_write(p, REG_PERF_SNAP, 32'h1);
      reg_read(p, REG_PERF_WORDS, words);
      reg_read(p, REG_PERF_PERIODS, periods);
      expect_reg(p, REG_STATUS, 32'h0, 32'h4, "SCHED_PEND after writes that leave the map alone");
      if (periods == 0) begin
        fail($sformatf("P%0d PERF_PERIODS is 0 under traffic", p));
        figure = 0;
      end else
        figure = (longint'(words) * 1000) / (12 * longint'(periods));
      if (longint'(words) > 11 * longint'(periods))
        fail($sformatf("P%0d PERF_WORDS %0d above 11 per period (%0d periods)", p, words, periods));
      note($sformatf("P%0d PERF_WORDS %0d PERF_PERIODS %0d, %0d words per kcycle", p, words, periods, figure));
      if (figure < lowest)
        lowest = figure;
    end
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE slot_words_per_kcycle %0d", lowest);
    if (lowest < 916)
      fail($sformatf("slot_words_per_kcycle %0d below 916", lowest));

    quiesce();
    for (int c = 0; c < 80; c += 13)
      check_channel(3, c);
    check_partition(0);
    check_partition(7);
    drain_events();
    check_final_states();
  endtask

  // TIM CLUSTER
  // Two-frame trace multiframes (MFAS 0 and 63) close often, and ODU0 channels in phase with
  // neighbouring places in the read schedule bring their index 63 bytes to the trace unit within a
  // few cycles of each other. Every channel raises dTIM when its first trace is accepted, since
  // byte 0 differs from the expected zero.
  task automatic tim_cluster_setup(int p, int channels [$], int first_slot);
    foreach (channels[i]) begin
      logic [7:0] tti [64];
      odu0(p, channels[i], first_slot + i, 0);
      make_tti(channels[i] + 40, tti);
      tti[0] = 8'hA5;
      part[p].source[channels[i]].tti = tti;
      part[p].source[channels[i]].trace_frames = 2;
    end
  endtask

  task automatic tim_cluster_run(int p, int channels [$]);
    foreach (channels[i])
      while (!part[p].receiver[channels[i]].dtim_certain() || !part[p].receiver[channels[i]].dtim())
        @(negedge core_clk);
    wait_cycles(300);
    foreach (channels[i])
      if (!last_value[p][channels[i]][5])
        fail($sformatf("P%0d ch%0d: dTIM rose on acceptance, but no event reported it", p, channels[i]));
  endtask

  // Accepted word 15 of each channel, which holds its own byte 63, read in schedule order so that
  // every read follows one of another channel.
  task automatic tim_cluster_reads(int p, int channels [$]);
    foreach (channels[i]) begin
      odu_receiver rx;
      rx = part[p].receiver[channels[i]];
      if (rx.acc_word_certain(15))
        expect_reg(p, trace_word(channels[i], TTI_ACC + 15), rx.acc_word(15), 32'hFFFF_FFFF,
                   $sformatf("ch%0d TTI_ACC[15]", channels[i]));
      else
        fail($sformatf("P%0d ch%0d TTI_ACC[15] not settled in the model", p, channels[i]));
    end
  endtask

  // Byte 0 of the channel's trace changes in every trace multiframe, so the trace is never accepted.
  bit churn_stop = 0;

  task automatic trace_churn(int p, int c);
    odu_source source;
    logic [7:0] tti [64];
    int count;
    source = part[p].source[c];
    count = 0;
    while (!churn_stop) begin
      if (!source.tti_change) begin
        tti = source.tti;
        tti[0] = 8'(8'h51 + count % 128);
        source.set_tti(tti);
        count++;
      end
      @(negedge core_clk);
    end
  endtask

  // MULTISLOT
  task automatic run_multislot();
    int slots [$];
    int bip_read;
    int bei_read;
    int reads;
    int cluster_parts [3];
    int cluster [3][$];
    int clusters_done;
    bit stalls_done;
    logic [31:0] data;
    logic [7:0] tti [64];
    odu_receiver rx;
    cluster_parts = '{2, 3, 5};
    cluster[0] = '{40, 44, 48, 49, 53, 57, 58, 62, 66, 67, 71, 75};
    cluster[1] = cluster[0];
    cluster[2] = '{0, 3, 4, 7, 8, 9, 10, 11};
    clusters_done = 0;
    start_run(250.0);

    // P0: 8-slot, 2-slot and 3-slot channels back to back, with PM changes on the 8-slot one. Its
    // ninth slot is dropped, since a channel keeps its lowest eight.
    configure(0, 950, 256, 16);
    oduflex(0, 10, '{0, 1, 2, 3, 4, 5, 6, 7, 50}, 20);
    oduflex(0, 11, '{8, 9}, 20);
    oduflex(0, 12, '{20, 45, 71}, 20);

    // P0 channel 13: 16 bytes in every word and every FAS ending at byte 14 of its word
    odu0(0, 13, 10, 0);
    part[0].source[13].lead_bytes = 9;

    // P1: the same kinds on scattered slots
    configure(1, 950, 256, 24);
    oduflex(1, 77, '{40, 41, 42, 43, 44, 45, 46, 47}, 30);
    oduflex(1, 78, '{3, 60}, 30);
    oduflex(1, 79, '{11, 12, 50}, 30);

    // P2: FAS completing in words 1, 2, 3, 5 and 6 of an 8-slot group
    configure(2, 950, 256, 20);
    for (int c = 0; c < 5; c++) begin
      slots.delete();
      for (int s = 0; s < 8; s++)
        slots.push_back(8 * c + s);
      oduflex(2, c, slots, 0);
      part[2].source[c].lead_bytes = 16 * (c < 3 ? c + 1 : c + 2) + 3;
    end

    // P3: four 8-slot channels, 32 words back to back in each block
    configure(3, 950, 256, 17);
    for (int c = 0; c < 4; c++) begin
      slots.delete();
      for (int s = 0; s < 8; s++)
        slots.push_back(8 * c + s);
      oduflex(3, 20 + c, slots, 20);
    end

    // P4: channel c on slot 37c mod 80
    configure(4, 950, 256, 16);
    for (int c = 0; c < 80; c++)
      odu0(4, c, (37 * c) % 80, 44);

    // P6: 2-slot channels on slots c and c + 40
    configure(6, 950, 256, 32);
    for (int c = 0; c < 10; c++)
      oduflex(6, 60 + c, '{c, c + 40}, 30);

    // P2, P3 and P5: TIM events of many channels at once on slots 40 and up. On P2 and P3 the three
    // channels of each trace SRAM are neighbours in the read schedule, and on P5 the four SRAMs'
    // events meet.
    configure(5, 950, 256, 16);
    foreach (cluster_parts[i])
      tim_cluster_setup(cluster_parts[i], cluster[i], 40);

    // P5 channel 63 in the trace SRAM of channels 3, 7 and 11, behind them in the read schedule,
    // with a trace that never repeats. Its changed bit must survive their stable updates between
    // its own index 0 and index 63 bytes.
    odu0(5, 63, 48, 0);
    make_tti(63, tti);
    part[5].source[63].tti = tti;
    part[5].source[63].trace_frames = 2;

    // P7: an 8-slot channel on slots 0 to 7, whose timed dLOF fails at once on a lost or stale word
    configure(7, 950, 256, 23);
    provision_range(7, 0, 0, 8);
    lof_timed[7][0] = 1;

    for (int p = 0; p < 8; p++)
      start_traffic(p);
    settle_all();

    // P7: the channel's second slot word follows its first after 0, 0, 1, 1, ... 10, 10 extra
    // empty cycles, so that its slot words span from 7 to 18 cycles. Where they span 16 the first
    // channel word leaves by the bypass. The channel is then held still for the final check.
    stalls_done = 0;
    fork
      begin
        while (part[7].receiver[0].align != IN_FRAME)
          @(negedge core_clk);
        for (int i = 0; i < 22; i++)
          stall_after_first(7, i / 2);
        part[7].source[0].hold = 1;
        stalls_done = 1;
      end
    join_none

    foreach (cluster_parts[i])
      fork
        automatic int q = i;
        begin
          tim_cluster_run(cluster_parts[q], cluster[q]);
          clusters_done++;
        end
      join_none
    fork
      trace_churn(5, 63);
    join_none

    // BIP, BEI, BDI and STAT on every frame of channel 10
    rx = part[0].receiver[10];
    wait_frames(0, 10, 3);
    begin
      int first;
      first = frame_of(0, 10) + 4;
      for (int f = first; f < first + 400; f++) begin
        part[0].source[10].plan_bip[f] = (f % 3 == 0) ? 0 : int'($urandom & 8'hFF);
        part[0].source[10].plan_bei[f] = int'($urandom_range(15));
        part[0].source[10].plan_bdi[f] = ((f / 6) % 2);
        part[0].source[10].plan_stat[f] = ((f / 4) % 3 == 2) ? 5 : (((f / 4) % 3 == 1) ? 2 : 1);
      end
    end

    // read-clears in the register slot, summed against the model
    bip_read = 0;
    bei_read = 0;
    reads = 0;
    while (frame_of(4, 0) < 9) begin
      reg_read(0, channel_word(10, CH_BIP_CNT), data);
      bip_read += int'(data);
      reg_read(0, channel_word(10, CH_BEI_CNT), data);
      bei_read += int'(data);
      reads++;
      if (reads % 8 == 0)
        check_status_live(2, $urandom_range(4));

      // accepted TTI of the clusters, read while their updates queue
      begin
        int q;
        q = reads % 3;
        check_acc_reads(cluster_parts[q], cluster[q][$urandom_range(cluster[q].size() - 1)], 1);
      end
    end

    // throughput with scrambled slots
    for (int p = 4; p < 5; p++) begin
      logic [31:0] words;
      logic [31:0] periods;
      longint figure;
      reg_write(p, REG_PERF_SNAP, 32'h1);
      reg_read(p, REG_PERF_WORDS, words);
      reg_read(p, REG_PERF_PERIODS, periods);
      figure = periods == 0 ? 0 : (longint'(words) * 1000) / (12 * longint'(periods));
      note($sformatf("P%0d scrambled slots: %0d words per kcycle", p, figure));
      if (figure < 916)
        fail($sformatf("P%0d scrambled slots: %0d slot words per kcycle, below 916", p, figure));
    end

    while (clusters_done < 3 || !stalls_done)
      @(negedge core_clk);
    foreach (cluster_parts[i])
      tim_cluster_reads(cluster_parts[i], cluster[i]);
    churn_stop = 1;
    if (part[5].receiver[63].accepted_known())
      fail("model: P5 ch63 accepted a trace that changed in every multiframe");
    if (last_value[5][63][5])
      fail("P5 ch63: dTIM raised, but its trace changed in every multiframe");
    quiesce();
    reg_read(0, channel_word(10, CH_BIP_CNT), data);
    bip_read += int'(data);
    reg_read(0, channel_word(10, CH_BEI_CNT), data);
    bei_read += int'(data);
    note($sformatf("P0 ch10: %0d read-clears, BIP %0d, BEI %0d, %0d frames in frame", reads, bip_read, bei_read,
                   rx.frames_in_frame));
    if (bip_read != rx.bip_count)
      fail($sformatf("P0 ch10 BIP counts read %0d, model %0d", bip_read, rx.bip_count));
    if (bei_read != rx.bei_count)
      fail($sformatf("P0 ch10 BEI counts read %0d, model %0d", bei_read, rx.bei_count));
    rx.bip_count = 0;
    rx.bei_count = 0;
    check_channel(0, 10);
    check_channel(0, 11);
    check_channel(0, 12);
    check_channel(0, 13);
    for (int c = 77; c < 80; c++)
      check_channel(1, c);
    for (int c = 0; c < 5; c++)
      check_channel(2, c);
    for (int c = 20; c < 24; c++)
      check_channel(3, c);
    check_channel(4, 0);
    check_channel(4, 41);
    check_channel(6, 60);
    check_channel(6, 69);
    check_channel(7, 0);
    check_partition(0);
    check_partition(2);
    check_partition(4);
    drain_events();
    check_final_states();
  endtask

  // MSI
  task automatic run_msi();
    logic [31:0] data;
    bit early_dmsim;
    int first_accepted [4];
    bit early_read [8];
    int early_left;
    int break_parts [2];
    int break_wraps [2];
    first_accepted = '{0, 1, 2, 6};
    break_parts = '{0, 5};
    early_read = '{default: 0};
    start_run(120.0);

    // Five-word frames keep multiframes short, and P5 keeps ten words for its frame length case.
    for (int p = 0; p < 8; p++) begin
      configure(p, p == 5 ? 10 : 5, 82, 16);
      part[p].tx_mfas = 8'd77;
      for (int c = 0; c < 4; c++)
        odu0(p, 9 * c + p, 20 * c + p, 0);
    end

    // P1 and P7: three slots that disagree with the map
    for (int p = 1; p < 8; p += 6) begin
      part[p].msi_auto = 0;
      for (int s = 0; s < 80; s++)
        part[p].msi_tx[s] = part[p].map_byte(s);
      part[p].msi_tx[p] = 8'h80 | 8'(p + 1);
      part[p].msi_tx[40] = 8'h80 | 8'd33;
      part[p].msi_tx[60 + p] = 8'h00;
    end

    // P2: MSI A now, B later
    part[2].msi_auto = 0;
    for (int s = 0; s < 80; s++)
      part[2].msi_tx[s] = part[2].map_byte(s);

    // P6: every slot differs from the one before it
    part[6].msi_auto = 0;
    for (int s = 0; s < 80; s++)
      part[6].msi_tx[s] = (s % 2 == 1) ? 8'h00 : 8'h80 | 8'(s / 2 + 1);

    for (int p = 0; p < 8; p++)
      start_traffic(p);
    for (int p = 0; p < 8; p++)
      gap_permille[p] = 10 * p;

    // P5 frame five words long, P6 lost sof, P4 OMFI error
    wait_cycles(300);
    part[5].next_length = 15;
    part[6].drop_next_sof = 1;
    part[4].bad_omfi = 1;

    // No acceptance after two identical multiframes. The first multiframe starts at MFAS 77 and is
    // incomplete, so every partition must still read the reset MSI in its second complete one.
    early_left = 8;
    while (early_left > 0) begin
      for (int p = 0; p < 8; p++) begin
        if (early_read[p])
          continue;
        if (part[p].msi_accepted) begin
          fail($sformatf("P%0d MSI accepted before the bench could read it in the second multiframe", p));
        end else if (part[p].msi_persist == 1 && part[p].tx_mfas >= 20 && part[p].tx_mfas <= 60) begin
          if (p == 7) begin
            early_dmsim = part[7].dmsim;
            reg_read(7, REG_STATUS, data);
            if (early_dmsim == part[7].dmsim && data[1] != early_dmsim)
              fail($sformatf("P7 dMSIM %0d one multiframe before acceptance, model %0d", data[1], early_dmsim));
          end
          check_msi(p, p / 4, 1);
        end else begin
          continue;
        end
        early_read[p] = 1;
        early_left--;
      end
      @(negedge core_clk);
    end
    while (!part[7].msi_accepted)
      @(negedge core_clk);
    wait_cycles(200);
    reg_read(7, REG_STATUS, data);
    if (data[1] != part[7].dmsim)
      fail($sformatf("P7 dMSIM %0d after the third multiframe, model %0d", data[1], part[7].dmsim));

    // first check once P0, P1, P2 and P6 accepted
    foreach (first_accepted[i])
      while (!part[first_accepted[i]].msi_accepted)
        @(negedge core_clk);
    wait_cycles(200);
    check_partition(0);
    check_partition(1);
    check_partition(7);
    check_msi(0, 0, 20);
    check_msi(1, 0, 1);
    check_msi(1, 10, 1);
    check_msi(1, 15, 1);
    check_msi(7, 1, 1);
    check_msi(7, 16, 1);

    // P1 map follows the MSI, P2 MSI changes, P3 loses multiframe
    for (int s = 0; s < 80; s++)
      if (part[1].msi_tx[s] != part[1].map_byte(s)) begin
        reg_write(1, REG_SLOT_MAP + s, part[1].msi_tx[s]);
        part[1].write_map(s, part[1].msi_tx[s]);
        if (part[1].msi_tx[s][7])
          last_value[1][part[1].msi_tx[s][6:0]] = 16'h0001;
      end
    part[2].msi_tx[10] = 8'h80 | 8'd66;
    part[2].msi_tx[11] = 8'h00;
    part[3].bad_mfas = 3;
    part[6].bad_mfas = 3;
    wait_cycles(20);
    check_status(1);

    // P0 and P5: MSI B in multiframes that each lose MFAS 40 and 41 to the end of the run. No
    // multiframe completes, so MSI A stays accepted.
    foreach (break_parts[i]) begin
      int p;
      p = break_parts[i];
      break_wraps[i] = 0;
      part[p].msi_auto = 0;
      for (int s = 0; s < 80; s++)
        part[p].msi_tx[s] = part[p].map_byte(s);
      part[p].msi_tx[12] = 8'h80 | 8'd70;
      fork
        automatic int q = i;
        begin
          forever begin
            while (part[break_parts[q]].tx_mfas != 8'd40 && part[break_parts[q]].tx_mfas != 8'd0)
              @(negedge core_clk);
            if (part[break_parts[q]].tx_mfas == 8'd40)
              part[break_parts[q]].bad_mfas = 1;
            else
              break_wraps[q]++;
            while (part[break_parts[q]].tx_mfas == 8'd40 || part[break_parts[q]].tx_mfas == 8'd0)
              @(negedge core_clk);
          end
        end
      join_none
    end

    // second check after three more multiframes
    for (int i = 0; i < 4; i++) begin
      while (part[3].tx_mfas == 0)
        @(negedge core_clk);
      while (part[3].tx_mfas != 0)
        @(negedge core_clk);
    end
    wait_cycles(200);
    for (int p = 0; p < 8; p++)
      check_partition(p);
    check_msi(2, 0, 20);
    check_msi(3, 0, 1);
    check_msi(6, 0, 20);

    // the word with slot 40 + p, which every partition provisions
    for (int p = 0; p < 8; p++)
      check_msi(p, 10 + p / 4, 1);

    // Counted as whole multiframes, the broken ones would have accepted MSI B by the end of the
    // fourth.
    while (break_wraps[0] < 4 || break_wraps[1] < 4)
      @(negedge core_clk);
    wait_cycles(200);
    foreach (break_parts[i]) begin
      check_partition(break_parts[i]);
      check_msi(break_parts[i], 3, 1);
    end

    // with evt_ready high every dLOOMFI rise has its own event
    for (int p = 0; p < 8; p++)
      if (loomfi_rises[p] != part[p].loomfi_rises)
        fail($sformatf("P%0d: %0d dLOOMFI rises reported, model %0d", p, loomfi_rises[p], part[p].loomfi_rises));
    if (part[3].loomfi_rises == 0)
      fail("model: the MFAS errors on P3 raised no dLOOMFI");
    drain_events();
    check_final_states();
  endtask

  // TRACE
  task automatic check_acc_reads(int p, int c, int count);
    odu_receiver rx;
    logic [31:0] data;
    int word;
    rx = part[p].receiver[c];
    for (int i = 0; i < count; i++) begin
      longint issued;
      word = $urandom_range(15);
      issued = cycle;
      reg_read(p, trace_word(c, TTI_ACC + word), data);
      if (rx.accepted_known() && issued > rx.accepted_cycle() + 1000 && !rx.acc_word_possible(word, data))
        fail($sformatf("P%0d ch%0d TTI_ACC[%0d] = 0x%08x belongs to no accepted trace", p, c, word, data));
    end
  endtask

  typedef logic [7:0] tti_value [64];

  // Expected TTI stays at its reset value of zero on P1 to P7. Bytes 0 to 31 are zero on channels 59
  // and 68 apart from one early mismatch on 68, and random on the others, so only 59 matches.
  function automatic tti_value other_tti(int index, int p);
    tti_value value;
    make_tti(10 * p + index, value);
    if (index == 0 || index == 4) begin
      for (int k = 0; k < 32; k++)
        value[k] = 8'h00;
      if (index == 0)
        value[5] = 8'h5A;
    end
    return value;
  endfunction

  // A partition is done once every trace there is accepted and its dTIM settled. A STAT change then
  // shows that channel events carry dTIM too, and the bus falls silent, which keeps every channel
  // state and makes the rest of the run cheaper to simulate.
  task automatic finish_trace(int p, int channels [5]);
    foreach (channels[i])
      while (!part[p].receiver[channels[i]].accepted_known() || !part[p].receiver[channels[i]].dtim_certain())
        @(negedge core_clk);
    foreach (channels[i])
      part[p].source[channels[i]].stat = 5;
    wait_frames(p, channels[4], 5);
    part[p].hold(1);
    wait_cycles(420);
    traffic[p] = 0;
    part[p].hold(0);
    traces_done++;
  endtask

  // Channels 0, 4, ... 72 of trace SRAM 0 on one slot each and channel 76 on eight slots behind them
  // in the read schedule, all frames in phase at ROW_LEN 16: in every fourth block each single-slot
  // channel queues a byte, and channel 76 gives two bytes four cycles apart while its first still
  // waits behind the other 19. The traffic stops once channel 76's trace is accepted, before P7
  // takes its own channels, which leave channel 76's trace as it is. No AHB access may start in the
  // fork, which shares the bus with the run, so the accepted TTI is read near the end of the run
  // while the bus waits for the last partitions.
  bit queue_burst_done = 0;

  task automatic queue_burst_start(int p);
    logic [7:0] tti [64];
    int slots [$];
    configure(p, 950, 256, 16);
    for (int i = 0; i < 19; i++)
      odu0(p, 4 * i, i, 0);
    for (int s = 19; s < 27; s++)
      slots.push_back(s);
    oduflex(p, 76, slots, 0);
    // Byte 1 comes in the frame that enters IN_FRAME, and may be missed there. As 0 it matches the
    // swept memory, so the first whole multiframe counts as unchanged and the trace is accepted a
    // multiframe sooner.
    make_tti(76, tti);
    tti[1] = 8'h00;
    part[p].source[76].tti = tti;
    start_traffic(p);
    settle(p);
    fork
      begin
        while (!part[p].receiver[76].accepted_known())
          @(negedge core_clk);
        wait_cycles(300);
        part[p].hold(1);
        wait_cycles(420);
        traffic[p] = 0;
        part[p].hold(0);
        queue_burst_done = 1;
      end
    join_none
  endtask

  task automatic queue_burst_stopped();
    while (!queue_burst_done)
      @(negedge core_clk);
  endtask

  task automatic queue_burst_check(int p);
    logic [7:0] tti [64];
    tti = part[p].source[76].tti;
    for (int w = 0; w < 16; w++)
      expect_reg(p, trace_word(76, TTI_ACC + w), {tti[4 * w + 3], tti[4 * w + 2], tti[4 * w + 1], tti[4 * w]},
                 32'hFFFF_FFFF, $sformatf("ch76 TTI_ACC[%0d] after the queue bursts", w));
  endtask

  // An 8-slot channel alone in its trace SRAM, on two-frame trace multiframes whose byte 0 swaps
  // between the expected zero and another value every third multiframe, so that each new trace is
  // accepted and changes dTIM. With the SRAM otherwise idle every TIM event must follow its index 63
  // byte by the same number of cycles, give or take the free cycle and the event merger.
  task automatic tim_latency_setup(int p, int c, int first_slot);
    logic [7:0] tti [64];
    int slots [$];
    for (int s = first_slot; s < first_slot + 8; s++)
      slots.push_back(s);
    oduflex(p, c, slots, 0);
    make_tti(c, tti);
    tti[0] = 8'h3C;
    part[p].source[c].tti = tti;
    part[p].source[c].trace_frames = 2;
  endtask

  task automatic tim_latency_run(int p, int c);
    odu_receiver rx;
    odu_source source;
    logic [7:0] tti [64];
    longint close_cycle;
    longint latency;
    longint lowest;
    longint highest;
    longint limit;
    rx = part[p].receiver[c];
    source = part[p].source[c];
    lowest = 0;
    highest = 0;
    for (int k = 0; k < TIM_CHANGES; k++) begin
      bit value;
      value = k % 2 == 0;
      limit = cycle + 2000;
      while ((rx.trace[0].dtim != value || rx.trace[1].dtim != value) && cycle < limit)
        @(negedge core_clk);
      close_cycle = rx.trace[0].dtim_cycle;

      // next trace
      if (k < TIM_CHANGES - 1) begin
        tti = source.tti;
        tti[0] = value ? 8'h00 : 8'(8'h3C + k);
        source.set_tti(tti);
      end

      while (last_value[p][c][5] != value && cycle < limit)
        @(negedge core_clk);
      if (cycle >= limit) begin
        fail($sformatf("P%0d ch%0d: dTIM change %0d to %0d not reported", p, c, k, value));
        break;
      end
      latency = tim_cycle[p][c] - close_cycle;
      if (k == 0 || latency < lowest)
        lowest = latency;
      if (k == 0 || latency > highest)
        highest = latency;
    end
    note($sformatf("P%0d ch%0d: TIM events %0d to %0d cycles after their index 63 bytes", p, c, lowest, highest));
    if (highest - lowest > TIM_SPREAD)
      fail($sformatf("P%0d ch%0d: TIM event latency spread %0d to %0d cycles with its trace SRAM idle", p, c,
                     lowest, highest));
  endtask

  task automatic run_trace();
    int channels [7];
    int other_channels [5];
    int corrected [3];
    bit all_raised;
    bit corrections_checked;
    int reads;
    longint swap_cycle [3];
    logic [7:0] tti [64];
    logic [7:0] expected [32];
    int resp;
    odu_receiver rx4;
    channels = '{0, 4, 8, 1, 2, 48, 53};
    corrected = '{4, 48, 53};
    other_channels = '{68, 26, 63, 2, 59};
    reads = 0;
    start_run(300.0);
    queue_burst_start(7);

    // P0: seven channels in trace SRAMs 0, 1 and 2
    configure(0, 950, 256, 16);
    foreach (channels[i]) begin
      int slots [$];
      for (int s = 0; s < 8; s++)
        slots.push_back(8 * i + s);
      oduflex(0, channels[i], slots, i == 3 ? 30 : 0);
    end

    // matching traces, one mismatch on channels 4, 48 and 53
    foreach (channels[i])
      channel_tti(0, channels[i], channels[i] + 3);
    make_tti(7, tti);
    reg_write(0, trace_word(4, TTI_EXP + 1), {tti[7], tti[6], tti[5] ^ 8'h01, tti[4]});
    part[0].receiver[4].set_expected(5, tti[5] ^ 8'h01);
    expected_word(0, 48, 3, 13);
    expected_word(0, 53, 5, 22);

    // channel 8: byte and halfword writes must leave the other bytes alone
    make_tti(11, tti);
    reg_write(0, trace_word(8, TTI_EXP), {tti[3], tti[2], ~tti[1], tti[0]});
    reg_write(0, trace_word(8, TTI_EXP + 1), {~tti[7], ~tti[6], tti[5], tti[4]});
    ahb_write(part_address(0, trace_word(8, TTI_EXP)) | 20'd1, {16'h0, tti[1], 8'h0}, 3'd0, resp);
    if (resp != OKAY)
      fail("byte write to TTI_EXP refused");
    ahb_write(part_address(0, trace_word(8, TTI_EXP + 1)) | 20'd2, {tti[7], tti[6], 16'h0}, 3'd1, resp);
    if (resp != OKAY)
      fail("halfword write to TTI_EXP refused");
    for (int w = 0; w < 8; w++)
      expect_reg(0, trace_word(8, TTI_EXP + w), {tti[4 * w + 3], tti[4 * w + 2], tti[4 * w + 1], tti[4 * w]},
                 32'hFFFF_FFFF, $sformatf("ch8 TTI_EXP[%0d] after byte writes", w));

    // P1 to P7: one channel in bank 0, two in bank 2 and two in bank 3 of every trace SRAM, and on
    // P2 channel 77 alone in bank 1 for the TIM latency. P0 starts in the middle, so that the set-up
    // is over when channel 4 is accepted.
    traces_done = 0;
    for (int p = 1; p < 8; p++) begin
      if (p == 7)
        queue_burst_stopped();
      configure(p, 950, 256, 16);
      foreach (other_channels[i]) begin
        int slots [$];
        for (int s = 0; s < 8; s++)
          slots.push_back(8 * i + s);
        oduflex(p, other_channels[i], slots, i == 4 ? 30 : 0);
        part[p].source[other_channels[i]].tti = other_tti(i, p);
      end
      if (p == 2)
        tim_latency_setup(p, 77, 40);
      start_traffic(p);
      settle(p);
      fork
        automatic int q = p;
        begin
          if (q == 2)
            tim_latency_run(q, 77);
          finish_trace(q, other_channels);
        end
      join_none
      if (p == 4) begin
        start_traffic(0);
        settle(0);
      end
    end

    // accepted TTI read while the queue updates channels 0, 4 and 8, until the swaps of channels 4,
    // 48 and 53 raise their dTIM
    rx4 = part[0].receiver[4];
    while (!last_value[0][4][5] ||
           ((!last_value[0][48][5] || !last_value[0][53][5]) && cycle < tim_cycle[0][4] + 1500)) begin
      check_acc_reads(0, 0, 1);
      check_acc_reads(0, 4, 1);
      check_acc_reads(0, 8, 1);
      check_acc_reads(1 + reads % 7, other_channels[reads % 5], 1);
      reads++;
    end
    all_raised = last_value[0][4][5] && last_value[0][48][5] && last_value[0][53][5];
    foreach (corrected[i]) begin
      swap_cycle[i] = tim_cycle[0][corrected[i]];
      if (!last_value[0][corrected[i]][5])
        fail($sformatf("P0 ch%0d dTIM not raised within 1500 cycles of channel 4's", corrected[i]));
      else if (all_raised && cycle > swap_cycle[i] + 1500)
        fail($sformatf("P0 ch%0d accepted at cycle %0d, but the bench was busy until %0d", corrected[i],
                       swap_cycle[i], cycle));
    end
    check_status_live(0, 4);
    check_status_live(0, 8);

    // channel 4 corrected by a halfword write, 48 and 53 by word writes
    make_tti(7, tti);
    ahb_write(part_address(0, trace_word(4, TTI_EXP + 1)), {16'h0, tti[5], tti[4]}, 3'd1, resp);
    part[0].receiver[4].set_expected(4, tti[4]);
    part[0].receiver[4].set_expected(5, tti[5]);
    expected_word(0, 48, 3, -1);
    expected_word(0, 53, 5, -1);

    // The correction came in the multiframe after the swap, which is compared with the new
    // accepted trace and so counts as unchanged. The next multiframe, the first with the
    // corrected bytes throughout, clears dTIM at its close. The check waits for that close alone,
    // because a stale compare only delays the clear by one multiframe.
    corrections_checked = 0;
    fork
      begin
        foreach (corrected[i]) begin
          while (cycle < swap_cycle[i] + 2 * MULTIFRAME_CYCLES + 300)
            @(negedge core_clk);
          if (last_value[0][corrected[i]][5])
            fail($sformatf("P0 ch%0d dTIM still set 300 cycles after the second multiframe close after the swap",
                           corrected[i]));
        end
        corrections_checked = 1;
      end
    join_none
    while (!rx4.dtim_certain() || !corrections_checked) begin
      check_acc_reads(0, 0, 1);
      check_acc_reads(0, 4, 1);
      check_acc_reads(0, 8, 1);
      check_acc_reads(1 + reads % 7, other_channels[reads % 5], 1);
      reads++;
    end

    queue_burst_check(7);
    while (traces_done < 7 || !part[0].receiver[2].accepted_known())
      @(negedge core_clk);

    quiesce();
    foreach (channels[i])
      check_channel(0, channels[i]);
    // channels 0, 4, 8, 1 and 2, which cover trace SRAMs 0 to 2
    for (int i = 0; i < 5; i++) begin
      for (int w = 0; w < 16; w++) begin
        odu_receiver rx;
        rx = part[0].receiver[channels[i]];
        if (rx.acc_word_certain(w))
          expect_reg(0, trace_word(channels[i], TTI_ACC + w), rx.acc_word(w), 32'hFFFF_FFFF,
                     $sformatf("ch%0d TTI_ACC[%0d]", channels[i], w));
        else
          fail($sformatf("P0 ch%0d TTI_ACC[%0d] not settled in the model at the end of the run", channels[i], w));
      end
    end
    // word 1 holds the early mismatch of 68 and random bytes on 26, 63 and 2, word 10 random bytes on 59
    for (int p = 1; p < 8; p++)
      foreach (other_channels[i]) begin
        odu_receiver rx;
        int w;
        rx = part[p].receiver[other_channels[i]];
        w = i == 4 ? 10 : 1;
        if (rx.acc_word_certain(w))
          expect_reg(p, trace_word(other_channels[i], TTI_ACC + w), rx.acc_word(w), 32'hFFFF_FFFF,
                     $sformatf("ch%0d TTI_ACC[%0d]", other_channels[i], w));
        else
          fail($sformatf("P%0d ch%0d TTI_ACC[%0d] not settled in the model at the end of the run", p,
                         other_channels[i], w));
      end
    check_partition(0);
    drain_events();
    for (int p = 1; p < 8; p++)
      foreach (other_channels[i])
        if (!part[p].receiver[other_channels[i]].dtim_certain())
          fail($sformatf("P%0d ch%0d dTIM not settled in the model at the end of the run", p, other_channels[i]));
    check_final_states();
  endtask

  // DEFECTS
  task automatic checkpoint(int parts [$], int chans [$]);
    quiesce();
    foreach (parts[i])
      if (!wild[parts[i]][chans[i]])
        check_channel(parts[i], chans[i]);
    resume();
  endtask

  task automatic run_defects();
    int parts [$];
    int chans [$];
    int first;
    int slots [$];
    bit stalls_done;
    start_run(250.0);

    // P0 8-slot, P3 4-slot and P2 ODU0 under PM errors
    configure(0, 950, 256, 16);
    for (int s = 0; s < 8; s++)
      slots.push_back(s);
    oduflex(0, 0, slots, 0);
    configure(3, 950, 256, 16);
    oduflex(3, 70, '{10, 30, 50, 70}, 20);
    configure(2, 950, 256, 16);
    odu0(2, 5, 50, 44);

    // P6 as P3, P7 7-slot with seven bytes in every word
    configure(6, 950, 256, 16);
    oduflex(6, 70, '{10, 30, 50, 70}, 20);
    configure(7, 950, 256, 16);
    slots.delete();
    for (int s = 16; s < 23; s++)
      slots.push_back(s);
    oduflex(7, 9, slots, 0);

    // P7: ODU0 channels 30 to 45, whose searches are timed. The rest of the slot word is stuffed
    // after the sixth FAS byte (channels 30 to 37), or after the fifth with stuff bytes of 0x28 (38
    // to 45), so that the FAS ends words of every flag count.
    for (int c = 30; c < 46; c++) begin
      odu0(7, c, c, 60);
      part[7].source[c].fas_cut = c < 38 ? 6 : 5;
      lof_timed[7][c] = 1;
    end

    // P1: slip in mid-block under multi-slot channels
    configure(1, 950, 256, 16);
    slots.delete();
    for (int s = 0; s < 8; s++)
      slots.push_back(s);
    oduflex(1, 1, slots, 20);
    oduflex(1, 2, '{9, 40, 79}, 20);
    oduflex(1, 3, '{20, 21}, 20);

    // P4: an 8-slot channel on slots 0 to 7 with timed dLOF
    configure(4, 950, 256, 20);
    provision_range(4, 0, 0, 8);
    lof_timed[4][0] = 1;

    for (int p = 0; p < 8; p++)
      if (p != 5)
        start_traffic(p);
    settle_all();

    // P4: stalls of 10, 20, 30 and 40 cycles after the channel's first slot word in four blocks,
    // all before the first checkpoint
    stalls_done = 0;
    fork
      begin
        while (part[4].receiver[0].align != IN_FRAME)
          @(negedge core_clk);
        for (int length = 10; length <= 40; length += 10)
          stall_after_first(4, length);
        stalls_done = 1;
      end
    join_none

    wait_frames(0, 0, 4);
    parts = '{0, 3, 2, 1, 1, 1, 4};
    chans = '{0, 70, 5, 1, 2, 3, 0};

    // frame plans
    first = frame_of(0, 0) + 2;
    for (int f = first; f < first + 12; f++) begin
      part[0].source[0].plan_bip[f] = (f % 4 == 1) ? 0 : int'($urandom & 8'hFF);
      part[0].source[0].plan_bei[f] = (f - first) + 4;
    end
    plan_bdi(0, 0, first + 12, 4, 1);
    plan_bdi(0, 0, first + 17, 5, 1);
    plan_bdi(0, 0, first + 26, 1, 1);
    plan_stat(0, 0, first + 40, 2, 5);
    plan_stat(0, 0, first + 43, 3, 5);
    plan_stat(0, 0, first + 46, 2, 2);
    plan_fas(0, 0, first + 56, 4);
    plan_fas(0, 0, first + 61, 5);
    for (int p = 6; p < 8; p++) begin
      int c;
      int f3;
      c = p == 6 ? 70 : 9;
      f3 = frame_of(p, c) + 2;
      for (int f = f3; f < f3 + 60; f++) begin
        part[p].source[c].plan_bip[f] = int'($urandom & 8'h0F);
        part[p].source[c].plan_bei[f] = int'($urandom_range(15));
      end
      plan_bdi(p, c, f3 + 3, 6, 1);
      plan_stat(p, c, f3 + 5, 4, 6);
    end
    plan_fas(6, 70, frame_of(6, 70) + 14, 4);
    plan_fas(6, 70, frame_of(6, 70) + 22, 5);

    // P7: a search every eight frames. Frames are 64 bytes and words 7, so the FAS that ends each
    // search falls at a new byte of the word every time.
    for (int k = 0; k < 7; k++)
      plan_fas(7, 9, frame_of(7, 9) + 8 + 8 * k, 5);
    for (int c = 30; c < 46; c++)
      for (int k = 0; k < 3; k++)
        plan_fas(7, c, frame_of(7, c) + 2 + c % 4 + 8 * k, 5);
    begin
      int f3;
      int f2;
      f3 = frame_of(3, 70) + 2;
      for (int f = f3; f < f3 + 40; f++) begin
        part[3].source[70].plan_bip[f] = int'($urandom & 8'h0F);
        part[3].source[70].plan_bei[f] = int'($urandom_range(15));
      end
      plan_bdi(3, 70, f3 + 3, 6, 1);
      plan_stat(3, 70, f3 + 5, 4, 6);
      plan_fas(3, 70, f3 + 20, 5);
      f2 = frame_of(2, 5) + 1;
      part[2].source[5].plan_bip[f2] = 8'h81;
      part[2].source[5].plan_bip[f2 + 1] = 8'hFF;
      part[2].source[5].plan_bei[f2 + 1] = 7;
      plan_stat(2, 5, f2 + 2, 3, 3);
    end

    // BIP and BEI
    wait_frames(0, 0, 14);
    while (!stalls_done)
      @(negedge core_clk);
    checkpoint(parts, chans);

    // dBDI set, then held through four zeros
    while (frame_of(0, 0) < first + 23)
      @(negedge core_clk);
    checkpoint(parts, chans);

    // slip in block word 42 of P1
    part[1].slip_at = 42;
    slip_unreported[1] = 1;
    for (int c = 1; c < 4; c++)
      wild[1][c] = 1;

    // dBDI cleared, STAT 5 accepted
    while (frame_of(0, 0) < first + 46)
      @(negedge core_clk);
    checkpoint(parts, chans);

    // STAT 1 back, four FAS misses kept in frame
    while (frame_of(0, 0) < first + 60)
      @(negedge core_clk);
    checkpoint(parts, chans);

    // fifth miss, search and realignment
    while (frame_of(0, 0) < first + 72)
      @(negedge core_clk);
    quiesce();
    drain_events();
    check_channel(0, 0);
    check_channel(3, 70);
    check_channel(2, 5);
    for (int c = 1; c < 4; c++)
      clear_counters(1, c);
    check_partition(1);
    settle_wild();
    resume();
    wait_frames(1, 2, 10);

    quiesce();
    for (int i = 0; i < parts.size(); i++)
      check_channel(parts[i], chans[i]);
    check_channel(6, 70);
    check_channel(7, 9);
    for (int p = 0; p < 4; p++)
      check_partition(p);
    drain_events();
    check_final_states();
    note($sformatf("timed dLOF changes reported within %0d cycles", lof_latency));
  endtask

  // ECC
  // Arms one injection per partition and waits for the arm bit to clear.
  task automatic inject(int p, logic [31:0] setting, bit uncorrectable);
    arm_injection(p, setting, uncorrectable);
    injection_done(p, setting, uncorrectable);
  endtask

  task automatic arm_injection(int p, logic [31:0] setting, bit uncorrectable);
    if (uncorrectable) begin
      ecc_allowed[p] = 1;
      ecc_unreported[p]++;
    end
    reg_write(p, REG_ERR_INJ, setting | 32'h8000_0000);
  endtask

  task automatic injection_done(int p, logic [31:0] setting, bit uncorrectable);
    logic [31:0] data;
    for (int i = 0; i < 60; i++) begin
      reg_read(p, REG_ERR_INJ, data);
      if (!data[31])
        break;
      wait_cycles(50);
    end
    if (data[31])
      fail($sformatf("P%0d ERR_INJ 0x%08x still armed", p, data));
    else if (data != setting)
      fail($sformatf("P%0d ERR_INJ reads 0x%08x after the injection, expected 0x%08x", p, data, setting));
    if (uncorrectable)
      part[p].ecc_uncorr++;
    else
      part[p].ecc_corr++;
  endtask

  function automatic logic [31:0] flips(int bit_a, int bit_b, int row);
    logic [31:0] value;
    value = {6'd0, 2'(row), 8'd0, 2'b00, 6'(bit_b), 2'b01, 6'(bit_a)};
    if (bit_b >= 0)
      value[14] = 1'b1;
    return value;
  endfunction

  function automatic logic [31:0] address_mask(int mask, int row);
    return {6'd0, 2'(row), 1'b0, 7'(mask), 16'd0};
  endfunction

  // The second FAS of a fresh channel straddles its fifth and sixth words, so the confirming
  // match rests on the tail that the fifth word left in the context. The deframer stops between
  // the two words, and a context read takes a single flip in that tail on its way back to the
  // memory. The sixth word must find the tail corrected and enter IN_FRAME.
  task automatic corrected_tail(int p, int c);
    odu_source source;
    logic [31:0] setting;
    logic [31:0] data;
    source = part[p].source[c];
    setting = flips(22, -1, 0);
    while (!(source.active && source.frame == 1 && source.row == 0 && source.col >= 12))
      @(negedge core_clk);
    traffic[p] = 0;
    wait_cycles(40);
    reg_write(p, REG_ERR_INJ, setting | 32'h8000_0000);
    check_status_live(p, c);
    reg_read(p, REG_ERR_INJ, data);
    if (data != setting)
      fail($sformatf("P%0d ERR_INJ reads 0x%08x after a context read, expected 0x%08x", p, data, setting));
    part[p].ecc_corr++;
    start_traffic(p);
    quiesce();
    check_channel(p, c);
    resume();
  endtask

  task automatic run_ecc();
    logic [31:0] round1 [8];
    logic [31:0] round2 [8];
    bit bad1 [8];
    bit bad2 [8];
    int sweep_bits [3];
    sweep_bits = '{0, 19, 50};
    start_run(200.0);
    for (int p = 0; p < 8; p++) begin
      configure(p, 950, 256, 16);
      odu0(p, 5 * p + 3, 11 * p + 2, 0);
      start_traffic(p);
    end

    // P0's FAS starts at byte 13 of a word
    part[0].source[3].lead_bytes = 13;
    settle(0);
    corrected_tail(0, 3);
    for (int p = 1; p < 8; p++)
      settle(p);
    wait_frames(0, 3, 3);

    // single flips, double flips, address masks of one, three and seven bits
    round1[0] = flips(3, -1, 0);
    round1[1] = flips(60, -1, 1);
    round1[2] = flips(33, -1, 2);
    round1[3] = flips(5, 40, 0);
    round1[4] = flips(0, 63, 2);
    round1[5] = address_mask(8'h01, 1);
    round1[6] = address_mask(8'h07, 0);
    round1[7] = address_mask(8'h7F, 2);
    bad1 = '{0, 0, 0, 1, 1, 1, 1, 1};
    round2[0] = flips(5, 6, 2);
    round2[1] = address_mask(8'h40, 0);
    round2[2] = flips(55, -1, 1);
    round2[3] = flips(63, -1, 1);
    round2[4] = flips(47, -1, 0);
    round2[5] = flips(20, 21, 0);
    round2[6] = address_mask(8'h18, 1);
    round2[7] = flips(62, -1, 0);
    bad2 = '{1, 1, 0, 0, 0, 1, 1, 0};

    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) begin
        int c;
        c = 5 * p + 3;
        inject(p, round == 0 ? round1[p] : round2[p], round == 0 ? bad1[p] : bad2[p]);
        if (round == 0 ? bad1[p] : bad2[p])
          wild[p][c] = 1;
      end
      wait_frames(7, 38, 6);
      quiesce();
      drain_events();
      for (int p = 0; p < 8; p++) begin
        check_channel(p, 5 * p + 3);
        check_counts(p);
      end
      settle_wild();
      resume();
    end

    // Single flips of data bits 0, 19 and 50 in each row of every partition. Their columns (0x07,
    // 0x38 and 0xC1) set every syndrome bit between them, so a decoder that loses one bit turns one
    // of them into an uncorrectable error.
    foreach (sweep_bits[i])
      for (int row = 0; row < 3; row++) begin
        for (int p = 0; p < 8; p++)
          arm_injection(p, flips(sweep_bits[i], -1, row), 0);
        for (int p = 0; p < 8; p++)
          injection_done(p, flips(sweep_bits[i], -1, row), 0);
      end

    wait_frames(7, 38, 2);
    quiesce();
    for (int p = 0; p < 8; p++)
      if (p == 0 || p == 7)
        check_partition(p);
      else
        check_counts(p);
    drain_events();
    check_final_states();
  endtask

  // EVENTS

  task automatic run_events();
    int first;
    logic [31:0] data;
    start_run(300.0);
    for (int p = 0; p < 2; p++) begin
      configure(p, 950, 256, 16);
      for (int c = 0; c < (p == 0 ? 80 : 20); c++)
        odu0(p, c, c, 44);
      start_traffic(p);
    end
    settle_all();
    wait_frames(1, 19, 6);
    drain_events();

    // every channel of P0 and P1 changes STAT twice and half of them BDI, with evt_ready low
    ready_mode = READY_LOW;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < (p == 0 ? 80 : 20); c++) begin
        first = frame_of(p, c) + 1;
        plan_stat(p, c, first, 3, 3);
        part[p].source[c].stat = 6;
        if (c % 2 == 1)
          part[p].source[c].bdi = 1;
      end
    wait_frames(0, 0, 8);
    wait_frames(1, 19, 2);

    // an uncorrectable context error and a slip while P0's queue is full
    inject(0, flips(11, 50, 1), 1);
    part[0].slip_at = 42;
    slip_unreported[0] = 1;
    while (part[0].slip_at >= 0)
      @(negedge core_clk);
    for (int c = 0; c < 80; c++)
      wild[0][c] = 1;
    wait_cycles(600);

    // release, coalesced events drain
    ready_mode = READY_RANDOM;
    wait_cycles(400);
    drain_events();
    for (int p = 0; p < 2; p++) begin
      reg_read(p, REG_EVT_COAL_CNT, data);
      note($sformatf("P%0d EVT_COAL_CNT %0d", p, data));
      if (data == 0)
        fail($sformatf("P%0d EVT_COAL_CNT 0 after a burst with evt_ready low", p));
    end

    // P0 realigns after the slip
    wait_frames(0, 0, 13);
    quiesce();
    drain_events();
    for (int c = 0; c < 80; c += 10)
      clear_counters(0, c);
    check_partition(0);
    check_partition(1);
    settle_wild();
    resume();
    wait_frames(0, 0, 3);
    quiesce();
    for (int c = 0; c < 80; c += 10)
      check_channel(0, c);
    for (int c = 5; c < 20; c += 7)
      check_channel(1, c);
    drain_events();
    check_final_states();
    events_clear_and_merge();
    events_clear_serve();
  endtask

  // P2: eight ODU0 channels find frame and raise LOF with evt_ready low, lose their signal and are
  // cleared, so their LOF words still wait in the queues. The stream must end on the cleared state.
  // P4: an ODUflex whose dTIM flips at every two-frame trace multiframe while STAT and BDI change
  // on the frames after the closes, so channel and TIM events meet in the event queue. A merged
  // word must not be followed by a STATE word, and its TIM event counts as coalesced. At ROW_LEN 24
  // a frame is six words, so in every fourth frame the PM word follows the closing trace byte by
  // the trace unit's six cycles when no idle deframer cycle falls between them.
  task automatic events_clear_and_merge();
    int slots [$];
    int first;
    logic [7:0] tti [64];
    logic [7:0] expected;
    logic [31:0] data;
    configure(2, 950, 256, 16);
    for (int c = 0; c < 8; c++)
      odu0(2, c, c, 0);
    configure(4, 950, 256, 24);
    for (int s = 0; s < 8; s++)
      slots.push_back(40 + s);
    oduflex(4, 12, slots, 0);
    make_tti(12, tti);
    tti[0] = 8'hA5;
    part[4].source[12].tti = tti;
    part[4].source[12].trace_frames = 2;
    ready_mode = READY_LOW;
    start_traffic(2);
    start_traffic(4);
    settle(2);
    settle(4);

    for (int c = 0; c < 8; c++)
      while (part[2].receiver[c].align != IN_FRAME)
        @(negedge core_clk);
    wait_cycles(LOF_CYCLES);
    traffic[2] = 0;
    for (int c = 0; c < 8; c++)
      odu0(2, c, c, 0);
    for (int c = 0; c < 8; c++)
      expect_reg(2, channel_word(c, CH_STATUS), 32'h001, 32'h31F, "CH_STATUS after the clear");
    drain_events();
    for (int c = 0; c < 8; c++)
      if (last_value[2][c] != 16'h0001)
        fail($sformatf("P2 ch%0d: last event 0x%08x after the clear, expected the cleared state", c,
                       last_word[2][c]));

    // expected byte 0 written once per multiframe, STAT changes every 4 frames and BDI every 8
    if (!last_value[4][12][5])
      fail("P4 ch12: dTIM not raised on acceptance");
    wild[4][12] = 1;
    merge_part = 4;
    merge_chan = 12;
    reg_read(4, REG_EVT_COAL_CNT, data);
    first = frame_of(4, 12) + 4;
    first = first - first % 4;
    for (int f = first; f < first + 24; f++) begin
      part[4].source[12].plan_stat[f] = ((f - first) / 4) % 2 + 1;
      part[4].source[12].plan_bdi[f] = ((f - first) / 8) % 2;
    end
    expected = 8'h00;
    while (frame_of(4, 12) < first + 24) begin
      wait_frames(4, 12, 2);
      expected = expected ^ 8'hA5;
      reg_write(4, trace_word(12, TTI_EXP), {24'd0, expected});
      part[4].receiver[12].set_expected(0, expected);
    end
    drain_events();
    reg_read(4, REG_EVT_COAL_CNT, data);
    note($sformatf("P4 ch12: %0d merged words, EVT_COAL_CNT %0d", merged_words, data));
    if (merged_words == 0)
      fail("P4 ch12: no channel event met a TIM event");
    if (merge_state_words != 0)
      fail($sformatf("P4 ch12: %0d STATE words after %0d merged words", merge_state_words, merged_words));
    if (data != 32'(merged_words))
      fail($sformatf("P4 EVT_COAL_CNT %0d after %0d merged words", data, merged_words));
    merge_part = -1;
  endtask

  // P0: a channel is provisioned again, which clears it, while its STATE word waits in the event
  // queue (P0, so that the partition's own bench instance sees it too). The channels of the test
  // are provisioned again without stuffing, so that their frames start together. With evt_ready
  // low the STAT events of SERVE_FILL channels fill P0's path to evt_data (its 16-entry queue and
  // output register, the top's two-entry buffer and 16-entry FIFO), so the STAT event of one more
  // channel is lost and only that channel is pending. With every source stopped, the clear
  // follows the map write's AHB request by a fixed number of core cycles, and evt_ready rises a
  // swept number of cycles after the request is first sampled. Released early, the queue serves
  // the old state and the clear queues a second STATE word; released late, it serves the cleared
  // state from the table. In the one attempt between, the queue serves the channel in the cycle
  // of the clear, and that word must carry the cleared state too: in every attempt the channel's
  // last word is the cleared state.
  task automatic events_clear_serve();
    int p;
    int x;
    int stat;
    int outcome [SERVE_TRIES];
    int first_late;
    bit ordered;
    p = 0;
    for (int q = 0; q < 8; q++)
      traffic[q] = 0;
    for (int c = 0; c < SERVE_FILL + SERVE_TRIES; c++)
      odu0(p, c, c, 0);
    start_traffic(p);
    settle(p);
    // Every channel frames and accepts STAT 1 with BDI clear, and the partition holds the
    // multiframe.
    for (int c = 0; c < SERVE_FILL + SERVE_TRIES; c++) begin
      part[p].source[c].stat = 1;
      part[p].source[c].bdi = 0;
    end
    for (int c = 0; c < SERVE_FILL + SERVE_TRIES; c++)
      while (part[p].receiver[c].align != IN_FRAME || part[p].receiver[c].stat != 3'd1)
        @(negedge core_clk);
    while (part[p].dloomfi)
      @(negedge core_clk);
    wait_cycles(LOF_CYCLES);
    drain_events();

    for (int a = 0; a < SERVE_TRIES; a++) begin
      x = SERVE_FILL + a;
      stat = (a % 2 == 0) ? 3 : 1;
      for (int c = 0; c < SERVE_FILL + SERVE_TRIES; c++) begin
        words_of[p][c] = 0;
        state_words_of[p][c] = 0;
      end
      // The channels' STAT events reach the queue in slot order, and the channel's comes last.
      ready_mode = READY_LOW;
      for (int c = 0; c < SERVE_FILL; c++)
        part[p].source[c].stat = stat;
      part[p].source[x].stat = 3;
      for (int c = 0; c < SERVE_FILL; c++)
        while (part[p].receiver[c].stat != 3'(stat))
          @(negedge core_clk);
      while (part[p].receiver[x].stat != 3'd3)
        @(negedge core_clk);
      wait_cycles(LOF_CYCLES);
      traffic[p] = 0;
      wait_cycles(LOF_CYCLES);

      fork
        odu0(p, x, x, 0);
        begin
          @(posedge ahb_hclk iff (ahb_hsel && ahb_htrans == 2'b10));
          repeat (SERVE_REQ_EDGES) @(posedge ahb_hclk);
          @(posedge core_clk);
          repeat (SERVE_FIRST_DELAY + a) @(posedge core_clk);
          #0.1;
          ready_mode = READY_HIGH;
        end
      join
      drain_events();

      for (int c = 0; c < SERVE_FILL; c++)
        if (words_of[p][c] != 1 || state_words_of[p][c] != 0)
          fail($sformatf("P%0d clear and serve, attempt %0d: ch%0d left %0d words, %0d STATE, expected its STAT word",
                         p, a, c, words_of[p][c], state_words_of[p][c]));
      if (words_of[p][x] != state_words_of[p][x] || !(words_of[p][x] inside {1, 2}))
        fail($sformatf("P%0d clear and serve, attempt %0d: ch%0d left %0d words, %0d STATE, expected one or two STATE words",
                       p, a, x, words_of[p][x], state_words_of[p][x]));
      if (last_value[p][x] != 16'h0001)
        fail($sformatf("P%0d clear and serve, attempt %0d: ch%0d last event 0x%08x after the clear, expected the cleared state",
                       p, a, x, last_word[p][x]));
      outcome[a] = words_of[p][x];
      note($sformatf("P%0d clear and serve, attempt %0d: release %0d cycles after the request, ch%0d left %0d STATE words",
                     p, a, SERVE_FIRST_DELAY + a, x, words_of[p][x]));

      // The channel's source stays idle from its new provisioning on, so the channel keeps the
      // cleared state and sends no word in the next attempts.
      traffic[p] = 1;
    end

    // The sweep must start with two words and end with one, so that one attempt met the clear.
    first_late = -1;
    ordered = 1;
    for (int a = 0; a < SERVE_TRIES; a++) begin
      if (outcome[a] == 1 && first_late < 0)
        first_late = a;
      if (first_late >= 0 && outcome[a] != 1)
        ordered = 0;
    end
    if (first_late <= 0 || !ordered)
      fail($sformatf("P%0d clear and serve: the release sweep did not pass from two STATE words to one", p));
  endtask

  // CORE RESET
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    for (int p = 0; p < 8; p++) begin
      part[p].reset();
      for (int c = 0; c < 128; c++)
        last_value[p][c] = 16'h0001;
    end
  endtask

  task automatic core_setup_channels();
    int slots [$];
    configure(0, 950, 256, 16);
    for (int s = 0; s < 8; s++)
      slots.push_back(s);
    oduflex(0, 3, slots, 20);
    configure(2, 950, 256, 16);
    oduflex(2, 5, '{30, 31}, 20);
    configure(7, 950, 256, 16);
    oduflex(7, 79, '{78, 79}, 44);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [7:0] tti [64];
    logic [127:0] result;
    int resp;
    start_run(250.0);
    core_setup_channels();
    make_tti(3, tti);
    tti[0] = 8'hA5;
    part[0].source[3].tti = tti;
    part[0].source[3].trace_frames = 2;
    for (int p = 0; p < 8; p++)
      start_traffic(p);
    settle(0);
    settle(2);
    settle(7);
    wait_frames(7, 79, 5);
    quiesce();
    check_channel(0, 3);
    resume();

    // reset asserted while a read of P7 travels the ring
    fork
      begin
        ahb_read(part_address(7, REG_ID), data, resp);
        if (resp == TIMEOUT)
          fail("read in flight at core reset never ended");
        else if (resp == OKAY && data != 32'h0A70_0007)
          fail($sformatf("read in flight at core reset returned 0x%08x", data));
      end
      begin
        wait_cycles(6);
        #0.21;
        core_reset_assert();
      end
    join

    // while the core domain is in reset
    wait_cycles(20);
    expect_error(part_address(0, REG_ID), 0, "partition read during core reset");
    expect_error(part_address(3, REG_FRAME_LEN), 1, "partition write during core reset");
    top_expect(20'h80008, 32'h1, "TOP_STATUS during core reset");
    ahb_write(20'h80004, 32'h600D_F00D, 3'd2, resp);
    top_expect(20'h80004, 32'h600D_F00D, "TOP_SCRATCH during core reset");
    tap_start();
    tap_result(result);
    for (int p = 0; p < 8; p++)
      if (result[16 * p + 15])
        fail($sformatf("MBIST_RESULT shows P%0d done during core reset", p));
    u_jtag.running = 0;

    // release at word 37 of P0's frame, off the clock edge
    while (part[0].word_in_frame != 37)
      @(negedge core_clk);
    #0.37;
    core_rst_n = 1'b1;
    fork
      begin
        wait_cycles(3);
        core_in_reset = 0;
        for (int p = 0; p < 8; p++)
          part[p].in_reset = 0;
      end
    join_none
    @(negedge ahb_hclk);
    ahb_access(1'b0, part_address(0, REG_FRAME_LEN), 3'd2, 32'd0, 1'b1, data, resp);
    if (resp != OKAY || data != 950)
      fail($sformatf("read in the first cycle after core reset: 0x%08x response %0d, expected FRAME_LEN 950 OKAY",
                     data, resp));

    // a trace read that meets the zero sweep waits for it
    expect_reg(3, trace_word(1, TTI_EXP), 32'd0, 32'hFFFF_FFFF, "TTI_EXP[0] during the zero sweep");
    ahb_access(1'b1, part_address(0, REG_ROW_LEN), 3'd2, 32'd16, 1'b0, data, resp);
    if (resp != OKAY)
      fail("write right after core reset refused");
    expect_reg(0, REG_ROW_LEN, 16, 32'hFFFF_FFFF, "ROW_LEN written right after core reset");

    // provisioned again; no slip and no frame error from the mid-frame release
    core_setup_channels();
    settle(0);
    settle(2);
    settle(7);
    wait_frames(7, 79, 6);
    quiesce();
    check_channel(0, 3);
    check_channel(2, 5);
    check_channel(7, 79);
    for (int p = 0; p < 8; p++)
      if (p == 0 || p == 2 || p == 7)
        check_partition(p);
      else begin
        expect_reg(p, REG_SLIP_CNT, 0, 32'hFFFF_FFFF, "SLIP_CNT");
        expect_reg(p, REG_HO_FERR_CNT, 0, 32'hFFFF_FFFF, "HO_FERR_CNT");
      end
    drain_events();
    check_final_states();
    event_state_reset();
  endtask

  // P0 ch3 has reported dTIM 1 (its byte 0 differs from the zero expected TTI). After a short core
  // reset with the traffic stopped, a double error in row 0 of its context, found by the second of
  // two status reads, raises an ECC event that must carry the reset state, with dTIM 0.
  task automatic event_state_reset();
    logic [31:0] data;
    if (!last_value[0][3][5])
      fail("P0 ch3: dTIM 1 never reported before the short reset");
    for (int p = 0; p < 8; p++)
      traffic[p] = 0;
    wait_cycles(20);
    core_reset_assert();
    wait_cycles(3);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_cycles(4);
    core_in_reset = 0;
    for (int p = 0; p < 8; p++)
      part[p].in_reset = 0;
    wait_core_ready();
    expect_reg(0, trace_word(3, TTI_EXP), 32'd0, 32'hFFFF_FFFF, "TTI_EXP[0] after the zero sweep");
    quiet_until[0][3] = cycle + 1000;
    arm_injection(0, flips(5, 40, 0), 1);
    reg_read(0, channel_word(3, CH_STATUS), data);
    reg_read(0, channel_word(3, CH_STATUS), data);
    wait_cycles(40);
    if (last_word[0][3][21:0] != {CODE_ECC, 16'h0041})
      fail($sformatf("P0 ch3: event 0x%08x after the reset, expected an ECC event with value 0x0041",
                     last_word[0][3]));
  endtask

  // AHB AND TAP RESETS
  task automatic ahb_reset_pulse(int cycles);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (cycles - 1)
      @(negedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
  endtask

  // Holds reset for the given cycles and starts an access in the first cycle after it.
  task automatic ahb_reset_then(int cycles, bit write, logic [19:0] address, logic [31:0] wdata,
                                output logic [31:0] rdata, output int resp);
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b0;
    repeat (cycles)
      @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    ahb_access(write, address, 3'd2, wdata, 1'b1, rdata, resp);
  endtask

  task automatic run_port_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    int resp;
    int slots [$];
    start_run(250.0);
    configure(0, 950, 256, 16);
    odu0(0, 1, 1, 44);
    for (int s = 8; s < 16; s++)
      slots.push_back(s);
    oduflex(0, 2, slots, 20);
    start_traffic(0);
    settle(0);
    wait_frames(0, 1, 3);

    // R13: write and read in the first cycle after reset
    ahb_reset_then(3, 1'b1, 20'h80004, 32'h1357_9BDF, data, resp);
    if (resp != OKAY)
      fail($sformatf("TOP_SCRATCH write in the first cycle after AHB reset: response %0d", resp));
    top_expect(20'h80004, 32'h1357_9BDF, "TOP_SCRATCH written in the first cycle after AHB reset");
    ahb_reset_then(3, 1'b0, 20'h80004, 32'd0, data, resp);
    if (resp != OKAY || data != 32'h0)
      fail($sformatf("TOP_SCRATCH read in the first cycle after AHB reset: 0x%08x response %0d", data, resp));
    ahb_reset_then(2, 1'b1, part_address(3, trace_word(70, TTI_EXP)), 32'h0BAD_CAFE, data, resp);
    if (resp != OKAY)
      fail($sformatf("partition write in the first cycle after AHB reset: response %0d", resp));
    expect_reg(3, trace_word(70, TTI_EXP), 32'h0BAD_CAFE, 32'hFFFF_FFFF, "TTI_EXP written right after AHB reset");

    // R12: reset while a write waits, then a write in the first cycle
    reg_write(7, trace_word(71, TTI_EXP), 32'h7171_0000);
    u_ahb.launch(1'b1, part_address(7, trace_word(71, TTI_EXP)), 32'h7171_FFFF);
    repeat (3)
      @(negedge ahb_hclk);
    ahb_reset_then(4, 1'b1, part_address(0, trace_word(72, TTI_EXP)), 32'h7272_7272, data, resp);
    if (resp != OKAY)
      fail($sformatf("write after a reset in mid-transfer: response %0d", resp));
    expect_reg(0, trace_word(72, TTI_EXP), 32'h7272_7272, 32'hFFFF_FFFF, "write after a reset in mid-transfer");
    reg_read(7, trace_word(71, TTI_EXP), data);
    if (data != 32'h7171_0000 && data != 32'h7171_FFFF)
      fail($sformatf("write cut by AHB reset left 0x%08x", data));

    // short reset while a read of P7 is on the ring: the next read gets its own data
    u_ahb.launch(1'b0, part_address(7, REG_ID), 32'd0);
    repeat (2)
      @(negedge ahb_hclk);
    ahb_reset_then(2, 1'b0, part_address(0, REG_ID), 32'd0, data, resp);
    if (resp != OKAY || data != 32'h0A70_0000)
      fail($sformatf("read after a 2-cycle reset while busy: 0x%08x response %0d, expected P0 ID", data, resp));
    reg_write(0, trace_word(73, TTI_EXP), 32'h7373_0000);
    u_ahb.launch(1'b0, part_address(7, trace_word(71, TTI_EXP)), 32'd0);
    ahb_reset_then(2, 1'b0, part_address(0, trace_word(73, TTI_EXP)), 32'd0, data, resp);
    if (resp != OKAY || data != 32'h7373_0000)
      fail($sformatf("read after a 2-cycle reset in the address phase: 0x%08x response %0d", data, resp));

    // write raised just before a 2-cycle reset
    reg_read(0, trace_word(74, TTI_EXP), old_value);
    u_ahb.launch(1'b1, part_address(0, trace_word(74, TTI_EXP)), 32'h7474_7474);
    ahb_reset_then(2, 1'b0, part_address(0, trace_word(74, TTI_EXP)), 32'd0, data, resp);
    if (resp != OKAY || (data != old_value && data != 32'h7474_7474))
      fail($sformatf("write cut by a 2-cycle reset: 0x%08x response %0d", data, resp));
    expect_reg(0, REG_ID, 32'h0A70_0000, 32'hFFFF_FFFF, "P0 ID after the resets");
    expect_reg(0, REG_SLOT_MAP, 32'h0, 32'hFFFF_FFFF, "P0 SLOT_MAP[0] after the resets");

    // R14: TRST with TCK stopped ends BIST
    tap_start();
    tap_idcode();
    tap_bypass();
    drain_events();
    bist_begin();
    wait_cycles(300);
    expect_reg(0, REG_STATUS, 32'h8, 32'h8, "STATUS BIST active");
    u_jtag.running = 0;
    #40;
    u_jtag.trst_n = 1'b0;
    u_jtag.tms = 1'b1;
    #50;
    u_jtag.trst_n = 1'b1;
    for (int p = 0; p < 8; p++)
      part[p].bist_active = 0;
    wait_cycles(20);
    expect_reg(0, REG_STATUS, 32'h0, 32'h8, "STATUS after TRST");
    u_jtag.running = 1;
    begin
      logic [127:0] out;
      u_jtag.step(1'b0, 1'b0, out[0]);
      u_jtag.dr_scan(32, '0, out);
      if (out[31:0] != 32'h10A7_0001)
        fail($sformatf("first DR scan after TRST: 0x%08x, expected IDCODE", out[31:0]));
    end

    // traffic runs clean on the functional ports again
    configure(0, 950, 256, 16);
    odu0(0, 1, 1, 44);
    oduflex(0, 2, slots, 20);
    settle(0);
    wait_frames(0, 1, 6);
    quiesce();
    check_channel(0, 1);
    check_channel(0, 2);
    check_partition(0);
    drain_events();
    check_final_states();
  endtask

  // MBIST
  // The live period count runs only while the root gate is open, which is for 256 cycles after
  // the last ring access of an idle partition. Two snapshots, with nothing but the first one's
  // accesses between them, measure that time.
  task automatic idle_gate_check(int p);
    logic [31:0] first;
    logic [31:0] second;
    longint opened;
    longint expected;
    longint measured;
    opened = cycle;
    reg_write(p, REG_PERF_SNAP, 32'h1);
    reg_read(p, REG_PERF_PERIODS, first);
    expected = (cycle - opened - RING_CYCLES + GATE_HOLD_CYCLES) / 12;
    wait_cycles(GATE_HOLD_CYCLES + 150);
    reg_write(p, REG_PERF_SNAP, 32'h1);
    reg_read(p, REG_PERF_PERIODS, second);
    measured = longint'(second) - longint'(first);
    note($sformatf("P%0d idle root gate: %0d periods counted, %0d expected", p, measured, expected));
    if (measured < expected - 3 || measured > expected + 3)
      fail($sformatf("P%0d idle root gate open for %0d periods between snapshots, expected %0d", p, measured,
                     expected));
  endtask

  task automatic run_mbist();
    int slots [$];
    start_run(300.0);
    tap_start();

    // nothing provisioned
    bist_begin();
    wait_cycles(100);
    expect_reg(4, REG_STATUS, 32'h8, 32'h8, "STATUS BIST active");
    expect_error(part_address(4, REG_SLOT_MAP + 3), 1, "SLOT_MAP write during BIST");
    expect_error(part_address(5, channel_word(3, CH_STATUS)), 0, "CH_STATUS read during BIST");
    expect_error(part_address(6, trace_word(3, TTI_EXP)), 0, "TTI_EXP read during BIST");
    begin
      logic [3:0] captured;
      logic [127:0] out;
      u_jtag.ir_scan(IR_MBIST_START, captured);
      u_jtag.dr_scan(1, {127'd0, 1'b1}, out);
      if (out[0] != 1'b1)
        fail("MBIST_START captured 0 while the request is set");
    end
    bist_wait_pass();
    bist_end(1'b1);
    expect_reg(4, REG_STATUS, 32'h0, 32'h8, "STATUS after BIST");

    // under traffic on P0 and P7
    for (int s = 40; s < 48; s++)
      slots.push_back(s);
    for (int p = 0; p < 8; p += 7) begin
      configure(p, 950, 256, 16);
      oduflex(p, 10, '{10, 11}, 44);
      oduflex(p, 11, slots, 20);
      start_traffic(p);
    end
    settle_all();
    wait_frames(0, 10, 5);
    drain_events();

    // Stuff bytes leave random data in both buffers of every bank. Test mode then holds off the
    // first element's writes to about rows 16 to 40 of every macro, so only the banks of P0 and
    // P7, which hold data there, fail.
    for (int p = 0; p < 8; p += 7)
      part[p].hold(1);
    wait_cycles(200);
    bist_begin();
    wait_cycles(14);
    test_mode = 1'b1;
    wait_cycles(24);
    test_mode = 1'b0;

    // A second hold, once the banks are done, spans the end of the context march's fourth
    // element and the start of its last. Rows keep the ones that should have been cleared, and
    // the last element's held reads compare the stale ones with zero. The trace march, in its
    // third element then, leaves ones that its fourth reads. Every partition's context and trace
    // SRAMs fail.
    while (cycle < bist_start_cycle + 1100)
      @(negedge core_clk);
    test_mode = 1'b1;
    wait_cycles(100);
    test_mode = 1'b0;
    begin
      logic [14:0] expected [8];
      expected = '{default: 15'h7F00};
      expected[0] = 15'h7FFF;
      expected[7] = 15'h7FFF;
      bist_wait_result(expected);
    end
    bist_end(1'b0);
    for (int p = 0; p < 8; p += 7)
      part[p].hold(0);

    // P0 has no map after BIST, so with its deframer stopped only ring accesses open its root gate
    traffic[0] = 0;
    idle_gate_check(0);
    start_traffic(0);

    // provisioned again, clean
    for (int p = 0; p < 8; p += 7) begin
      oduflex(p, 10, '{10, 11}, 44);
      oduflex(p, 11, slots, 20);
    end
    settle_all();
    wait_frames(0, 10, 6);
    quiesce();
    for (int p = 0; p < 8; p += 7) begin
      check_channel(p, 10);
      check_channel(p, 11);
      check_partition(p);
    end
    drain_events();
    check_final_states();
  endtask


  // RUN SELECTION
  // Each run has its own process, which keeps the simulator's code for any one of them small.
  string run_names [12] = '{"idle", "partial", "workload", "multislot", "msi", "trace", "defects", "ecc",
                            "events", "core_reset", "port_resets", "mbist"};

  initial begin
    bit known;
    void'($value$plusargs("test=%s", test_name));
    note($sformatf("run %s, core period %0.3f ns", test_name, core_period));
    known = 0;
    foreach (run_names[i])
      known = known | (run_names[i] == test_name);
    if (!known) begin
      fail($sformatf("no run named '%s'", test_name));
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "idle") begin
      run_idle();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "partial") begin
      run_partial();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "multislot") begin
      run_multislot();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "msi") begin
      run_msi();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "trace") begin
      run_trace();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "defects") begin
      run_defects();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "ecc") begin
      run_ecc();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "events") begin
      run_events();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "port_resets") begin
      run_port_resets();
      finish_run();
    end
  end

  initial begin
    #0.5;
    if (test_name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

endmodule
