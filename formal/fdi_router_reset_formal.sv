// Proof harness of the router's broadcast start without its reset, beside the unchanged block.
module fdi_router_reset_formal (
  input logic         clk,
  input logic         pclk,
  input logic         rst_n,
  input logic         presetn,
  input logic         conv_valid,
  input logic [63:0]  conv_data,
  input logic [319:0] tx_in,
  input logic [3:0]   sub_ready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [15:0]  scan_in
);

  // MODE
  // Both clocks, both reset pins and every data input are free in each
  // step of the proof. The block is held in func mode.
  logic scan_en;
  logic test_mode;

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;

  // BLOCK
  chengde_fdi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .conv_valid  (conv_valid),
    .conv_data   (conv_data),
    .tx_in       (tx_in),
    .tx_out      (),
    .sub0_valid  (),
    .sub0_ready  (sub_ready[0]),
    .sub0_data   (),
    .sub0_tag    (),
    .sub0_last   (),
    .sub1_valid  (),
    .sub1_ready  (sub_ready[1]),
    .sub1_data   (),
    .sub1_tag    (),
    .sub1_last   (),
    .sub2_valid  (),
    .sub2_ready  (sub_ready[2]),
    .sub2_data   (),
    .sub2_tag    (),
    .sub2_last   (),
    .sub3_valid  (),
    .sub3_ready  (sub_ready[3]),
    .sub3_data   (),
    .sub3_tag    (),
    .sub3_last   (),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    ()
  );

  // MUTANT ROUTER
  // A second router on the inputs of the block's own. The proof script takes
  // the reset out of its bc_start register, so its bc_start is the mutant's.
  logic mutant_start;

  fdi_router u_mutant (
    .clk          (clk),
    .core_rst_n   (dut.core_rst_n),
    .scan_en      (scan_en),
    .look_start   (dut.look_start),
    .out_valid    (dut.fft_valid),
    .out_start    (dut.fft_start),
    .out_end      (dut.fft_end),
    .out_tag      (dut.fft_tag),
    .out_keep     (dut.fft_keep),
    .out_data     (dut.fft_data),
    .map_wr_req   (dut.map_wr_req),
    .map_wr_index (dut.map_wr_index),
    .map_wr_data  (dut.map_wr_data),
    .map_wr_done  (),
    .map_rd_index (dut.map_rd_index),
    .map_rd_data  (),
    .bc_valid     (),
    .bc_start     (mutant_start),
    .bc_end       (),
    .bc_tag       (),
    .bc_data      (),
    .bc_select    (),
    .done_valid   (),
    .done_tag     (),
    .busy         ()
  );

  // PROPERTIES
  // Each bank reads bc_start only in its clear register, which is reset, and
  // in its loss check, which is qualified by running. Where the two starts
  // differ, both of these must ignore them.
  logic differ;

  assign differ = mutant_start != dut.bc_start;

  always_comb begin
    if (differ) begin
      assert (!dut.core_rst_n);
      assert (!dut.u_bank0.running);
      assert (!dut.u_bank1.running);
      assert (!dut.u_bank2.running);
      assert (!dut.u_bank3.running);
    end
  end

endmodule
