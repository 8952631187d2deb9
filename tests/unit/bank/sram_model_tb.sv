// Four-state check of the two-port register file model.
`timescale 1ns/1ps

module sram_model_tb;

  logic        clk;
  logic        rclk;
  logic        wclk;
  logic        ren;
  logic        wen;
  logic [6:0]  raddr;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata;
  int          failures;

  fakeregfile_128x64 u_sram (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (rclk),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .wen_in    (wen),
    .wclk      (wclk)
  );

  // Both clocks rise at the same time, as they do behind their gates
  logic read_open;
  logic write_open;

  assign rclk = clk & read_open;
  assign wclk = clk & write_open;

  task automatic step(input logic do_read, input logic [6:0] read_at, input logic do_write, input logic [6:0] write_at,
                      input logic [63:0] data, input logic [63:0] mask);
    read_open = do_read;
    ren = do_read;
    raddr = read_at;
    write_open = do_write;
    wen = do_write;
    waddr = write_at;
    wdata = data;
    wmask = mask;
    #0.5 clk = 1'b1;
    #0.5 clk = 1'b0;
    read_open = 1'b0;
    write_open = 1'b0;
  endtask

  task automatic expect_data(input logic [63:0] value, input string what);
    #0.1;
    if (rdata !== value) begin
      failures++;
      $display("FAIL %s: read %h, expected %h", what, rdata, value);
    end
  endtask

  initial begin
    failures = 0;
    clk = 1'b0;
    read_open = 1'b0;
    write_open = 1'b0;

    // WRITE, MASKED WRITE, READ
    step(0, 0, 1, 7'd5, 64'h0123_4567_89ab_cdef, '1);
    step(1, 7'd5, 0, 0, 0, 0);
    expect_data(64'h0123_4567_89ab_cdef, "whole write");
    step(0, 0, 1, 7'd5, 64'hffff_ffff_0000_0000, 64'h0000_0000_ffff_ffff);
    step(1, 7'd5, 0, 0, 0, 0);
    expect_data(64'h0123_4567_0000_0000, "masked write");

    // DATA HOLDS WITHOUT A READ
    step(0, 0, 1, 7'd9, 64'h5555, '1);
    expect_data(64'h0123_4567_0000_0000, "hold");

    // READ AND WRITE OF OTHER WORDS AT ONE EDGE
    step(1, 7'd9, 1, 7'd10, 64'haaaa, '1);
    expect_data(64'h5555, "read beside a write");

    // READ AND WRITE OF ONE WORD AT ONE EDGE
    step(1, 7'd10, 1, 7'd10, 64'hbbbb, '1);
    expect_data(64'bx, "read at the edge that writes it");
    step(1, 7'd10, 0, 0, 0, 0);
    expect_data(64'hbbbb, "read after the collision");

    // UNKNOWN ENABLE CORRUPTS THE ARRAY
    step(0, 0, 1'bx, 7'd1, 64'h1, '1);
    step(1, 7'd5, 0, 0, 0, 0);
    expect_data(64'bx, "unknown write enable");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
