// Chengde-FDI top level, the receive ingest and subcarrier demultiplexer of one polarization.
module chengde_fdi #(
  parameter int FFT_POINTS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // CONVERTER
  input  logic         conv_valid,
  input  logic [63:0]  conv_data,

  // PASS-THROUGH
  input  logic [319:0] tx_in,
  output logic [319:0] tx_out,

  // STREAMS
  output logic         sub0_valid,
  input  logic         sub0_ready,
  output logic [55:0]  sub0_data,
  output logic [7:0]   sub0_tag,
  output logic         sub0_last,
  output logic         sub1_valid,
  input  logic         sub1_ready,
  output logic [55:0]  sub1_data,
  output logic [7:0]   sub1_tag,
  output logic         sub1_last,
  output logic         sub2_valid,
  input  logic         sub2_ready,
  output logic [55:0]  sub2_data,
  output logic [7:0]   sub2_tag,
  output logic         sub2_last,
  output logic         sub3_valid,
  input  logic         sub3_ready,
  output logic [55:0]  sub3_data,
  output logic [7:0]   sub3_tag,
  output logic         sub3_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The framer, the FFT and the router are written for 64 points alone.
  if (FFT_POINTS != 64) begin : g_points_unsupported
    $fatal(1, "chengde_fdi supports FFT_POINTS = 64 only");
  end

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  fdi_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  fdi_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // PASS-THROUGH
  fdi_tx_pipe u_tx_pipe (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // CONVERTER PORT
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;

  fdi_conv_in u_conv_in (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .conv_valid (conv_valid),
    .conv_data  (conv_data),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data)
  );

  // FRAMER AND FFT CLOCK
  logic enable;
  logic framer_busy;
  logic fft_busy;
  logic fft_clock_enable;
  logic fft_clk;

  // Open while enabled, while a frame is in the framer or the FFT and during the core reset,
  // so that the synchronous resets reach the flops behind the gate.
  assign fft_clock_enable = enable | framer_busy | fft_busy | ~core_rst_n;

  fdi_clock_gate u_fft_gate (
    .clk     (clk),
    .enable  (fft_clock_enable),
    .scan_en (scan_en),
    .gclk    (fft_clk)
  );

  // FRAMER
  logic        slot_valid;
  logic        slot_start;
  logic        slot_end;
  logic        slot_keep;
  logic [7:0]  slot_tag;
  logic [63:0] slot_data;
  logic        cadence_error;

  fdi_framer u_framer (
    .clk           (fft_clk),
    .core_rst_n    (core_rst_n),
    .enable        (enable),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .slot_valid    (slot_valid),
    .slot_start    (slot_start),
    .slot_end      (slot_end),
    .slot_keep     (slot_keep),
    .slot_tag      (slot_tag),
    .slot_data     (slot_data),
    .busy          (framer_busy),
    .cadence_error (cadence_error)
  );

  // FFT
  logic         look_start;
  logic         fft_valid;
  logic         fft_start;
  logic         fft_end;
  logic [7:0]   fft_tag;
  logic         fft_keep;
  logic [111:0] fft_data;
  logic         saturation;

  fdi_fft u_fft (
    .clk        (fft_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (slot_valid),
    .in_start   (slot_start),
    .in_end     (slot_end),
    .in_keep    (slot_keep),
    .in_tag     (slot_tag),
    .in_data    (slot_data),
    .look_start (look_start),
    .out_valid  (fft_valid),
    .out_start  (fft_start),
    .out_end    (fft_end),
    .out_tag    (fft_tag),
    .out_keep   (fft_keep),
    .out_data   (fft_data),
    .busy       (fft_busy),
    .saturation (saturation)
  );

  // ROUTER
  // The router gates its own pipeline and map groups, and the map must take APB writes while
  // the FFT clock is stopped, so it runs on the ungated clock and its busy is not needed here.
  logic         map_wr_req;
  logic [5:0]   map_wr_index;
  logic [6:0]   map_wr_data;
  logic         map_wr_done;
  logic [5:0]   map_rd_index;
  logic [6:0]   map_rd_data;
  logic         bc_valid;
  logic         bc_start;
  logic         bc_end;
  logic [7:0]   bc_tag;
  logic [111:0] bc_data;
  logic [95:0]  bc_select;
  logic         done_valid;
  logic [7:0]   done_tag;

  fdi_router u_router (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .look_start   (look_start),
    .out_valid    (fft_valid),
    .out_start    (fft_start),
    .out_end      (fft_end),
    .out_tag      (fft_tag),
    .out_keep     (fft_keep),
    .out_data     (fft_data),
    .map_wr_req   (map_wr_req),
    .map_wr_index (map_wr_index),
    .map_wr_data  (map_wr_data),
    .map_wr_done  (map_wr_done),
    .map_rd_index (map_rd_index),
    .map_rd_data  (map_rd_data),
    .bc_valid     (bc_valid),
    .bc_start     (bc_start),
    .bc_end       (bc_end),
    .bc_tag       (bc_tag),
    .bc_data      (bc_data),
    .bc_select    (bc_select),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .busy         ()
  );

  // BANKS AND STREAMS
  logic [3:0] stream_enable;
  logic [4:0] offset0;
  logic [4:0] offset1;
  logic [4:0] offset2;
  logic [4:0] offset3;
  logic [3:0] conflict;
  logic [3:0] overflow;

  fdi_bank u_bank0 (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .bc_start      (bc_start),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .bc_select     (bc_select[23:0]),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .stream_enable (stream_enable[0]),
    .offset        (offset0),
    .sub_ready     (sub0_ready),
    .sub_valid     (sub0_valid),
    .sub_data      (sub0_data),
    .sub_tag       (sub0_tag),
    .sub_last      (sub0_last),
    .conflict      (conflict[0]),
    .overflow      (overflow[0])
  );

  fdi_bank u_bank1 (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .bc_start      (bc_start),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .bc_select     (bc_select[47:24]),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .stream_enable (stream_enable[1]),
    .offset        (offset1),
    .sub_ready     (sub1_ready),
    .sub_valid     (sub1_valid),
    .sub_data      (sub1_data),
    .sub_tag       (sub1_tag),
    .sub_last      (sub1_last),
    .conflict      (conflict[1]),
    .overflow      (overflow[1])
  );

  fdi_bank u_bank2 (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .bc_start      (bc_start),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .bc_select     (bc_select[71:48]),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .stream_enable (stream_enable[2]),
    .offset        (offset2),
    .sub_ready     (sub2_ready),
    .sub_valid     (sub2_valid),
    .sub_data      (sub2_data),
    .sub_tag       (sub2_tag),
    .sub_last      (sub2_last),
    .conflict      (conflict[2]),
    .overflow      (overflow[2])
  );

  fdi_bank u_bank3 (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .bc_start      (bc_start),
    .bc_tag        (bc_tag),
    .bc_data       (bc_data),
    .bc_select     (bc_select[95:72]),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .stream_enable (stream_enable[3]),
    .offset        (offset3),
    .sub_ready     (sub3_ready),
    .sub_valid     (sub3_valid),
    .sub_data      (sub3_data),
    .sub_tag       (sub3_tag),
    .sub_last      (sub3_last),
    .conflict      (conflict[3]),
    .overflow      (overflow[3])
  );

  // APB AND REGISTERS
  logic        req;
  logic        req_sync;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        ack;
  logic        ack_sync;
  logic        core_ready;
  logic        core_ready_sync;
  logic [31:0] rsp_rdata;
  logic        rsp_err;

  // The slave takes a transfer at the first edge that sees psel, so penable is not read.
  fdi_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack_sync        (ack_sync),
    .core_ready_sync (core_ready_sync),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err)
  );

  fdi_cdc_bridge u_cdc_bridge (
    .clk             (clk),
    .pclk            (pclk),
    .req             (req),
    .req_sync        (req_sync),
    .ack             (ack),
    .ack_sync        (ack_sync),
    .core_ready      (core_ready),
    .core_ready_sync (core_ready_sync)
  );

  fdi_regs u_regs (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .req_sync      (req_sync),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_err       (rsp_err),
    .core_ready    (core_ready),
    .cadence_error (cadence_error),
    .saturation    (saturation),
    .conflict      (conflict),
    .overflow      (overflow),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .map_wr_req    (map_wr_req),
    .map_wr_index  (map_wr_index),
    .map_wr_data   (map_wr_data),
    .map_wr_done   (map_wr_done),
    .map_rd_index  (map_rd_index),
    .map_rd_data   (map_rd_data),
    .enable        (enable),
    .stream_enable (stream_enable),
    .offset0       (offset0),
    .offset1       (offset1),
    .offset2       (offset2),
    .offset3       (offset3)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs stand tied low in the RTL.
  assign scan_out = '0;

endmodule
