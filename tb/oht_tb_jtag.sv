`timescale 1ns/1ps

module oht_tb_jtag (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  realtime half_period = 10.0;
  bit running = 0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  // TCK runs only while enabled and parks low.
  initial forever begin
    if (running) begin
      #(half_period) tck = 1'b1;
      #(half_period) tck = 1'b0;
    end else
      #(half_period);
  end

  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    bit unused;
    for (int i = 0; i < cycles; i++)
      step(1'b0, 1'b0, unused);
  endtask

  // five TMS ones reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    bit unused;
    for (int i = 0; i < 5; i++)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic dr_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // The same scans through Pause and Exit2, entered straight from Capture, so that no bit
  // shifts before the pause.
  task automatic ir_scan_paused(input logic [3:0] instruction, output logic [3:0] captured);
    bit out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic dr_scan_paused(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    bit out;
    data_out = '0;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

endmodule
