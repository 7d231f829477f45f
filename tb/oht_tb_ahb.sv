`timescale 1ns/1ps

module oht_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [19:0] haddr,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  int timeout_cycles = 2000;
  longint accesses = 0;
  longint wait_cycles = 0;

  initial begin
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = 20'd0;
    hwdata = 32'd0;
  end

  // Inputs change on the falling edge and outputs are read there, clear of the
  // rising edge that the slave and its gated clocks use.
  task automatic access(input bit write, input logic [19:0] address, input logic [2:0] size,
                        input logic [31:0] data, input bit aligned,
                        output logic [31:0] rdata, output int resp);
    logic [31:0] lanes;
    int cycles;

    if (!aligned)
      @(negedge hclk);
    while (!hreadyout && hresetn)
      @(negedge hclk);

    // address phase
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    haddr = address;
    @(negedge hclk);

    // data phase
    lanes = (size == 3'd0) ? (32'hFF << (8 * address[1:0])) :
            (size == 3'd1) ? (32'hFFFF << (8 * address[1:0])) : 32'hFFFF_FFFF;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = (data & lanes) | ($urandom & ~lanes);
    cycles = 0;
    resp = TIMEOUT;
    rdata = 32'd0;
    accesses++;
    while (cycles < timeout_cycles) begin
      if (!hresetn) begin
        resp = ABORTED;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        resp = hresp ? ERROR : OKAY;
        break;
      end
      cycles++;
      @(negedge hclk);
    end
    wait_cycles += cycles;
  endtask

  // Raises an access and returns after its address phase, for resets in mid-transfer.
  task automatic launch(input bit write, input logic [19:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
  endtask

endmodule
