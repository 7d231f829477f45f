// Top level: eight partitions, the AHB-Lite port, the ring master, the event merger and the TAP.
module oht_top (
    input  wire          core_clk,
    input  wire          core_rst_n,

    // PARTITION 0 SLOT INPUT
    input  wire          slot0_valid,
    input  wire          slot0_sof,
    input  wire [127:0]  slot0_data,
    input  wire [15:0]   slot0_dflag,
    input  wire [7:0]    slot0_mfas,
    input  wire [7:0]    slot0_omfi,
    input  wire [7:0]    slot0_psi,

    // PARTITION 1 SLOT INPUT
    input  wire          slot1_valid,
    input  wire          slot1_sof,
    input  wire [127:0]  slot1_data,
    input  wire [15:0]   slot1_dflag,
    input  wire [7:0]    slot1_mfas,
    input  wire [7:0]    slot1_omfi,
    input  wire [7:0]    slot1_psi,

    // PARTITION 2 SLOT INPUT
    input  wire          slot2_valid,
    input  wire          slot2_sof,
    input  wire [127:0]  slot2_data,
    input  wire [15:0]   slot2_dflag,
    input  wire [7:0]    slot2_mfas,
    input  wire [7:0]    slot2_omfi,
    input  wire [7:0]    slot2_psi,

    // PARTITION 3 SLOT INPUT
    input  wire          slot3_valid,
    input  wire          slot3_sof,
    input  wire [127:0]  slot3_data,
    input  wire [15:0]   slot3_dflag,
    input  wire [7:0]    slot3_mfas,
    input  wire [7:0]    slot3_omfi,
    input  wire [7:0]    slot3_psi,

    // PARTITION 4 SLOT INPUT
    input  wire          slot4_valid,
    input  wire          slot4_sof,
    input  wire [127:0]  slot4_data,
    input  wire [15:0]   slot4_dflag,
    input  wire [7:0]    slot4_mfas,
    input  wire [7:0]    slot4_omfi,
    input  wire [7:0]    slot4_psi,

    // PARTITION 5 SLOT INPUT
    input  wire          slot5_valid,
    input  wire          slot5_sof,
    input  wire [127:0]  slot5_data,
    input  wire [15:0]   slot5_dflag,
    input  wire [7:0]    slot5_mfas,
    input  wire [7:0]    slot5_omfi,
    input  wire [7:0]    slot5_psi,

    // PARTITION 6 SLOT INPUT
    input  wire          slot6_valid,
    input  wire          slot6_sof,
    input  wire [127:0]  slot6_data,
    input  wire [15:0]   slot6_dflag,
    input  wire [7:0]    slot6_mfas,
    input  wire [7:0]    slot6_omfi,
    input  wire [7:0]    slot6_psi,

    // PARTITION 7 SLOT INPUT
    input  wire          slot7_valid,
    input  wire          slot7_sof,
    input  wire [127:0]  slot7_data,
    input  wire [15:0]   slot7_dflag,
    input  wire [7:0]    slot7_mfas,
    input  wire [7:0]    slot7_omfi,
    input  wire [7:0]    slot7_psi,

    // EVENTS
    output wire          evt_valid,
    output wire [31:0]   evt_data,
    input  wire          evt_ready,

    // AHB-LITE
    input  wire          ahb_hclk,
    input  wire          ahb_hresetn,
    input  wire          ahb_hsel,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [19:0]   ahb_haddr,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire [31:0]   ahb_hrdata,

    // JTAG
    input  wire          jtag_tck,
    input  wire          jtag_tms,
    input  wire          jtag_tdi,
    input  wire          jtag_trst_n,
    output wire          jtag_tdo,

    // TEST
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [67:0]   scan_in,
    output wire [67:0]   scan_out
);

    // CORE RESET
    wire core_reset_n;
    wire core_rst;

    oht_rst_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_reset_n)
    );

    assign core_rst = ~core_reset_n;

    // RING
    // A ring word is {valid, write, done, error, part[2:0], addr[13:0], be[3:0],
    // data[31:0]}. It runs top, P3, P2, P1, P0, P4, P5, P6, P7 and back to the top.
    wire [56:0] ring_from_top;
    wire [56:0] ring_from_part0;
    wire [56:0] ring_from_part1;
    wire [56:0] ring_from_part2;
    wire [56:0] ring_from_part3;
    wire [56:0] ring_from_part4;
    wire [56:0] ring_from_part5;
    wire [56:0] ring_from_part6;
    wire [56:0] ring_from_part7;

    // PARTITION EVENTS AND BIST
    wire [7:0]   part_evt_valid;
    wire [255:0] part_evt_data;
    wire [7:0]   part_evt_ready;
    wire [7:0]   part_bist_done;
    wire [119:0] part_bist_fail;
    wire         bist_req;
    wire         bist_en;

    // PARTITION RESET AND BIST STAGE
    // One flop per partition, placed beside it, so each leg from the east strip is
    // one repeated route. Partitions leave reset a cycle after the top's own core
    // logic. That is safe because a first request still has to pass the two-flop
    // request synchronizer, so the ring master sends two cycles after its release.
    reg [7:0] part_reset_n;
    reg [7:0] part_bist_en;

    always @(posedge core_clk) begin
        part_reset_n <= {8{core_reset_n}};
    end

    always @(posedge core_clk) begin
        if (core_rst)
            part_bist_en <= 8'd0;
        else
            part_bist_en <= {8{bist_en}};
    end

    // PARTITIONS
    oht_part u_part0 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[0]),
        .part_id        (3'd0),
        .slot_valid     (slot0_valid),
        .slot_sof       (slot0_sof),
        .slot_data      (slot0_data),
        .slot_dflag     (slot0_dflag),
        .slot_mfas      (slot0_mfas),
        .slot_omfi      (slot0_omfi),
        .slot_psi       (slot0_psi),
        .ring_in_valid  (ring_from_part1[56]),
        .ring_in_write  (ring_from_part1[55]),
        .ring_in_done   (ring_from_part1[54]),
        .ring_in_error  (ring_from_part1[53]),
        .ring_in_part   (ring_from_part1[52:50]),
        .ring_in_addr   (ring_from_part1[49:36]),
        .ring_in_be     (ring_from_part1[35:32]),
        .ring_in_data   (ring_from_part1[31:0]),
        .ring_out_valid (ring_from_part0[56]),
        .ring_out_write (ring_from_part0[55]),
        .ring_out_done  (ring_from_part0[54]),
        .ring_out_error (ring_from_part0[53]),
        .ring_out_part  (ring_from_part0[52:50]),
        .ring_out_addr  (ring_from_part0[49:36]),
        .ring_out_be    (ring_from_part0[35:32]),
        .ring_out_data  (ring_from_part0[31:0]),
        .evt_valid      (part_evt_valid[0]),
        .evt_data       (part_evt_data[31:0]),
        .evt_ready      (part_evt_ready[0]),
        .bist_en        (part_bist_en[0]),
        .bist_done      (part_bist_done[0]),
        .bist_fail      (part_bist_fail[14:0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:0]),
        .scan_out       (scan_out[7:0])
    );

    oht_part u_part1 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[1]),
        .part_id        (3'd1),
        .slot_valid     (slot1_valid),
        .slot_sof       (slot1_sof),
        .slot_data      (slot1_data),
        .slot_dflag     (slot1_dflag),
        .slot_mfas      (slot1_mfas),
        .slot_omfi      (slot1_omfi),
        .slot_psi       (slot1_psi),
        .ring_in_valid  (ring_from_part2[56]),
        .ring_in_write  (ring_from_part2[55]),
        .ring_in_done   (ring_from_part2[54]),
        .ring_in_error  (ring_from_part2[53]),
        .ring_in_part   (ring_from_part2[52:50]),
        .ring_in_addr   (ring_from_part2[49:36]),
        .ring_in_be     (ring_from_part2[35:32]),
        .ring_in_data   (ring_from_part2[31:0]),
        .ring_out_valid (ring_from_part1[56]),
        .ring_out_write (ring_from_part1[55]),
        .ring_out_done  (ring_from_part1[54]),
        .ring_out_error (ring_from_part1[53]),
        .ring_out_part  (ring_from_part1[52:50]),
        .ring_out_addr  (ring_from_part1[49:36]),
        .ring_out_be    (ring_from_part1[35:32]),
        .ring_out_data  (ring_from_part1[31:0]),
        .evt_valid      (part_evt_valid[1]),
        .evt_data       (part_evt_data[63:32]),
        .evt_ready      (part_evt_ready[1]),
        .bist_en        (part_bist_en[1]),
        .bist_done      (part_bist_done[1]),
        .bist_fail      (part_bist_fail[29:15]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:8]),
        .scan_out       (scan_out[15:8])
    );

    oht_part u_part2 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[2]),
        .part_id        (3'd2),
        .slot_valid     (slot2_valid),
        .slot_sof       (slot2_sof),
        .slot_data      (slot2_data),
        .slot_dflag     (slot2_dflag),
        .slot_mfas      (slot2_mfas),
        .slot_omfi      (slot2_omfi),
        .slot_psi       (slot2_psi),
        .ring_in_valid  (ring_from_part3[56]),
        .ring_in_write  (ring_from_part3[55]),
        .ring_in_done   (ring_from_part3[54]),
        .ring_in_error  (ring_from_part3[53]),
        .ring_in_part   (ring_from_part3[52:50]),
        .ring_in_addr   (ring_from_part3[49:36]),
        .ring_in_be     (ring_from_part3[35:32]),
        .ring_in_data   (ring_from_part3[31:0]),
        .ring_out_valid (ring_from_part2[56]),
        .ring_out_write (ring_from_part2[55]),
        .ring_out_done  (ring_from_part2[54]),
        .ring_out_error (ring_from_part2[53]),
        .ring_out_part  (ring_from_part2[52:50]),
        .ring_out_addr  (ring_from_part2[49:36]),
        .ring_out_be    (ring_from_part2[35:32]),
        .ring_out_data  (ring_from_part2[31:0]),
        .evt_valid      (part_evt_valid[2]),
        .evt_data       (part_evt_data[95:64]),
        .evt_ready      (part_evt_ready[2]),
        .bist_en        (part_bist_en[2]),
        .bist_done      (part_bist_done[2]),
        .bist_fail      (part_bist_fail[44:30]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:16]),
        .scan_out       (scan_out[23:16])
    );

    oht_part u_part3 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[3]),
        .part_id        (3'd3),
        .slot_valid     (slot3_valid),
        .slot_sof       (slot3_sof),
        .slot_data      (slot3_data),
        .slot_dflag     (slot3_dflag),
        .slot_mfas      (slot3_mfas),
        .slot_omfi      (slot3_omfi),
        .slot_psi       (slot3_psi),
        .ring_in_valid  (ring_from_top[56]),
        .ring_in_write  (ring_from_top[55]),
        .ring_in_done   (ring_from_top[54]),
        .ring_in_error  (ring_from_top[53]),
        .ring_in_part   (ring_from_top[52:50]),
        .ring_in_addr   (ring_from_top[49:36]),
        .ring_in_be     (ring_from_top[35:32]),
        .ring_in_data   (ring_from_top[31:0]),
        .ring_out_valid (ring_from_part3[56]),
        .ring_out_write (ring_from_part3[55]),
        .ring_out_done  (ring_from_part3[54]),
        .ring_out_error (ring_from_part3[53]),
        .ring_out_part  (ring_from_part3[52:50]),
        .ring_out_addr  (ring_from_part3[49:36]),
        .ring_out_be    (ring_from_part3[35:32]),
        .ring_out_data  (ring_from_part3[31:0]),
        .evt_valid      (part_evt_valid[3]),
        .evt_data       (part_evt_data[127:96]),
        .evt_ready      (part_evt_ready[3]),
        .bist_en        (part_bist_en[3]),
        .bist_done      (part_bist_done[3]),
        .bist_fail      (part_bist_fail[59:45]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:24]),
        .scan_out       (scan_out[31:24])
    );

    oht_part u_part4 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[4]),
        .part_id        (3'd4),
        .slot_valid     (slot4_valid),
        .slot_sof       (slot4_sof),
        .slot_data      (slot4_data),
        .slot_dflag     (slot4_dflag),
        .slot_mfas      (slot4_mfas),
        .slot_omfi      (slot4_omfi),
        .slot_psi       (slot4_psi),
        .ring_in_valid  (ring_from_part0[56]),
        .ring_in_write  (ring_from_part0[55]),
        .ring_in_done   (ring_from_part0[54]),
        .ring_in_error  (ring_from_part0[53]),
        .ring_in_part   (ring_from_part0[52:50]),
        .ring_in_addr   (ring_from_part0[49:36]),
        .ring_in_be     (ring_from_part0[35:32]),
        .ring_in_data   (ring_from_part0[31:0]),
        .ring_out_valid (ring_from_part4[56]),
        .ring_out_write (ring_from_part4[55]),
        .ring_out_done  (ring_from_part4[54]),
        .ring_out_error (ring_from_part4[53]),
        .ring_out_part  (ring_from_part4[52:50]),
        .ring_out_addr  (ring_from_part4[49:36]),
        .ring_out_be    (ring_from_part4[35:32]),
        .ring_out_data  (ring_from_part4[31:0]),
        .evt_valid      (part_evt_valid[4]),
        .evt_data       (part_evt_data[159:128]),
        .evt_ready      (part_evt_ready[4]),
        .bist_en        (part_bist_en[4]),
        .bist_done      (part_bist_done[4]),
        .bist_fail      (part_bist_fail[74:60]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[39:32]),
        .scan_out       (scan_out[39:32])
    );

    oht_part u_part5 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[5]),
        .part_id        (3'd5),
        .slot_valid     (slot5_valid),
        .slot_sof       (slot5_sof),
        .slot_data      (slot5_data),
        .slot_dflag     (slot5_dflag),
        .slot_mfas      (slot5_mfas),
        .slot_omfi      (slot5_omfi),
        .slot_psi       (slot5_psi),
        .ring_in_valid  (ring_from_part4[56]),
        .ring_in_write  (ring_from_part4[55]),
        .ring_in_done   (ring_from_part4[54]),
        .ring_in_error  (ring_from_part4[53]),
        .ring_in_part   (ring_from_part4[52:50]),
        .ring_in_addr   (ring_from_part4[49:36]),
        .ring_in_be     (ring_from_part4[35:32]),
        .ring_in_data   (ring_from_part4[31:0]),
        .ring_out_valid (ring_from_part5[56]),
        .ring_out_write (ring_from_part5[55]),
        .ring_out_done  (ring_from_part5[54]),
        .ring_out_error (ring_from_part5[53]),
        .ring_out_part  (ring_from_part5[52:50]),
        .ring_out_addr  (ring_from_part5[49:36]),
        .ring_out_be    (ring_from_part5[35:32]),
        .ring_out_data  (ring_from_part5[31:0]),
        .evt_valid      (part_evt_valid[5]),
        .evt_data       (part_evt_data[191:160]),
        .evt_ready      (part_evt_ready[5]),
        .bist_en        (part_bist_en[5]),
        .bist_done      (part_bist_done[5]),
        .bist_fail      (part_bist_fail[89:75]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[47:40]),
        .scan_out       (scan_out[47:40])
    );

    oht_part u_part6 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[6]),
        .part_id        (3'd6),
        .slot_valid     (slot6_valid),
        .slot_sof       (slot6_sof),
        .slot_data      (slot6_data),
        .slot_dflag     (slot6_dflag),
        .slot_mfas      (slot6_mfas),
        .slot_omfi      (slot6_omfi),
        .slot_psi       (slot6_psi),
        .ring_in_valid  (ring_from_part5[56]),
        .ring_in_write  (ring_from_part5[55]),
        .ring_in_done   (ring_from_part5[54]),
        .ring_in_error  (ring_from_part5[53]),
        .ring_in_part   (ring_from_part5[52:50]),
        .ring_in_addr   (ring_from_part5[49:36]),
        .ring_in_be     (ring_from_part5[35:32]),
        .ring_in_data   (ring_from_part5[31:0]),
        .ring_out_valid (ring_from_part6[56]),
        .ring_out_write (ring_from_part6[55]),
        .ring_out_done  (ring_from_part6[54]),
        .ring_out_error (ring_from_part6[53]),
        .ring_out_part  (ring_from_part6[52:50]),
        .ring_out_addr  (ring_from_part6[49:36]),
        .ring_out_be    (ring_from_part6[35:32]),
        .ring_out_data  (ring_from_part6[31:0]),
        .evt_valid      (part_evt_valid[6]),
        .evt_data       (part_evt_data[223:192]),
        .evt_ready      (part_evt_ready[6]),
        .bist_en        (part_bist_en[6]),
        .bist_done      (part_bist_done[6]),
        .bist_fail      (part_bist_fail[104:90]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[55:48]),
        .scan_out       (scan_out[55:48])
    );

    oht_part u_part7 (
        .core_clk       (core_clk),
        .core_rst_n     (part_reset_n[7]),
        .part_id        (3'd7),
        .slot_valid     (slot7_valid),
        .slot_sof       (slot7_sof),
        .slot_data      (slot7_data),
        .slot_dflag     (slot7_dflag),
        .slot_mfas      (slot7_mfas),
        .slot_omfi      (slot7_omfi),
        .slot_psi       (slot7_psi),
        .ring_in_valid  (ring_from_part6[56]),
        .ring_in_write  (ring_from_part6[55]),
        .ring_in_done   (ring_from_part6[54]),
        .ring_in_error  (ring_from_part6[53]),
        .ring_in_part   (ring_from_part6[52:50]),
        .ring_in_addr   (ring_from_part6[49:36]),
        .ring_in_be     (ring_from_part6[35:32]),
        .ring_in_data   (ring_from_part6[31:0]),
        .ring_out_valid (ring_from_part7[56]),
        .ring_out_write (ring_from_part7[55]),
        .ring_out_done  (ring_from_part7[54]),
        .ring_out_error (ring_from_part7[53]),
        .ring_out_part  (ring_from_part7[52:50]),
        .ring_out_addr  (ring_from_part7[49:36]),
        .ring_out_be    (ring_from_part7[35:32]),
        .ring_out_data  (ring_from_part7[31:0]),
        .evt_valid      (part_evt_valid[7]),
        .evt_data       (part_evt_data[255:224]),
        .evt_ready      (part_evt_ready[7]),
        .bist_en        (part_bist_en[7]),
        .bist_done      (part_bist_done[7]),
        .bist_fail      (part_bist_fail[119:105]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[63:56]),
        .scan_out       (scan_out[63:56])
    );

    // AHB SLAVE
    wire        req;
    wire        req_write;
    wire [2:0]  req_part;
    wire [13:0] req_addr;
    wire [3:0]  req_be;
    wire [31:0] req_wdata;
    wire        core_busy;
    wire        core_ack;
    wire        resp_error;
    wire [31:0] resp_rdata;

    oht_ahb_slave u_ahb_slave (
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
        .req           (req),
        .req_write     (req_write),
        .req_part      (req_part),
        .req_addr      (req_addr),
        .req_be        (req_be),
        .req_wdata     (req_wdata),
        .core_busy     (core_busy),
        .core_ack      (core_ack),
        .resp_error    (resp_error),
        .resp_rdata    (resp_rdata),
        .core_rst_n    (core_rst_n)
    );

    // CROSSING, CORE SIDE
    wire ring_start;
    wire ring_done;

    oht_ahb_cdc u_ahb_cdc (
        .clk   (core_clk),
        .rst   (core_rst),
        .req   (req),
        .start (ring_start),
        .done  (ring_done),
        .busy  (core_busy),
        .ack   (core_ack)
    );

    // RING MASTER
    oht_ring_master u_ring_master (
        .clk            (core_clk),
        .rst            (core_rst),
        .start          (ring_start),
        .start_write    (req_write),
        .start_part     (req_part),
        .start_addr     (req_addr),
        .start_be       (req_be),
        .start_wdata    (req_wdata),
        .done           (ring_done),
        .result_error   (resp_error),
        .result_rdata   (resp_rdata),
        .ring_out_valid (ring_from_top[56]),
        .ring_out_write (ring_from_top[55]),
        .ring_out_done  (ring_from_top[54]),
        .ring_out_error (ring_from_top[53]),
        .ring_out_part  (ring_from_top[52:50]),
        .ring_out_addr  (ring_from_top[49:36]),
        .ring_out_be    (ring_from_top[35:32]),
        .ring_out_data  (ring_from_top[31:0]),
        .ring_in_valid  (ring_from_part7[56]),
        .ring_in_done   (ring_from_part7[54]),
        .ring_in_error  (ring_from_part7[53]),
        .ring_in_data   (ring_from_part7[31:0])
    );

    // EVENT MERGER
    oht_evt_merge u_evt_merge (
        .clk        (core_clk),
        .rst        (core_rst),
        .part_valid (part_evt_valid),
        .part_data  (part_evt_data),
        .part_ready (part_evt_ready),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_ready  (evt_ready)
    );

    // TAP AND BIST
    oht_tap u_tap (
        .jtag_tck    (jtag_tck),
        .jtag_trst_n (jtag_trst_n),
        .jtag_tms    (jtag_tms),
        .jtag_tdi    (jtag_tdi),
        .jtag_tdo    (jtag_tdo),
        .bist_req    (bist_req),
        .bist_done   (part_bist_done),
        .bist_fail   (part_bist_fail)
    );

    oht_sync2 #(.RESET_VALUE(1'b0)) u_bist_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (bist_req),
        .q   (bist_en)
    );

    // TOP SCAN CHAINS
    // Chains 64 to 67 hold the top's own flops. They are stitched after placement,
    // so the outputs are tied low here.
    assign scan_out[67:64] = 4'd0;

endmodule
