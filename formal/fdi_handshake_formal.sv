// Proof harness of the register handshake with free clocks, resets and traffic.
module fdi_handshake_formal;

  // One global step is half a clk period (0.5 ns). The pclk half period
  // drifts between 9 and 11 steps, so the two clocks slide through every
  // phase. A reset must stay low for 80 steps (40 ns).
  localparam int PCLK_HALF_MIN = 9;
  localparam int PCLK_HALF_MAX = 11;
  localparam int RESET_MIN = 80;
  localparam int MAP_LATENCY_MAX = 16;
  localparam int TRANSFER_CYCLES_MAX = 10;

  (* anyseq *) logic pclk_toggle;
  (* anyseq *) logic rst_n_next;
  (* anyseq *) logic presetn_next;
  (* anyseq *) logic master_start;
  (* anyseq *) logic master_write;
  (* anyseq *) logic [11:0] master_addr;
  (* anyseq *) logic [31:0] master_wdata;
  (* anyseq *) logic router_done;
  (* anyseq *) logic [6:0] router_rd_data;
  (* anyseq *) logic [9:0] events;
  (* anyseq *) logic [7:0] events_tag;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] pclk_steps = 4'd0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [6:0] rst_n_low = 7'd0;
  logic [6:0] presetn_low = 7'd0;

  always @($global_clock) begin
    clk <= !clk;
    if (pclk_toggle) begin
      pclk <= !pclk;
      pclk_steps <= 4'd0;
    end else begin
      pclk_steps <= pclk_steps + 4'd1;
    end
    rst_n <= rst_n_next;
    presetn <= presetn_next;
    rst_n_low <= rst_n ? 7'd0 : (rst_n_low < 7'd127 ? rst_n_low + 7'd1 : rst_n_low);
    presetn_low <= presetn ? 7'd0 : (presetn_low < 7'd127 ? presetn_low + 7'd1 : presetn_low);
  end

  always @(*) begin
    assume (!pclk_toggle || pclk_steps >= 4'(PCLK_HALF_MIN - 1));
    assume (pclk_toggle || pclk_steps < 4'(PCLK_HALF_MAX - 1));
    assume (rst_n || !rst_n_next || rst_n_low >= 7'(RESET_MIN - 1));
    assume (presetn || !presetn_next || presetn_low >= 7'(RESET_MIN - 1));

    // The registers use write data bits [8:0] only.
    assume (master_wdata[31:9] == 23'd0);
  end

  // UNITS
  logic core_rst_n;
  logic apb_rst_n;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic req;
  logic [9:0] req_addr;
  logic [31:0] req_wdata;
  logic req_write;
  logic req_sync;
  logic ack;
  logic ack_sync;
  logic [31:0] rsp_rdata;
  logic rsp_err;
  logic core_ready;
  logic core_ready_sync;
  logic map_wr_req;
  logic [5:0] map_wr_index;
  logic [6:0] map_wr_data;
  logic map_wr_done;
  logic [5:0] map_rd_index;
  logic enable;
  logic [3:0] stream_enable;
  logic [4:0] offset0;
  logic [4:0] offset1;
  logic [4:0] offset2;
  logic [4:0] offset3;

  fdi_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  fdi_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_sync_n (apb_rst_n)
  );

  fdi_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .apb_psel        (psel),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack_sync        (ack_sync),
    .core_ready_sync (core_ready_sync),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err)
  );

  fdi_cdc_bridge u_bridge (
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
    .scan_en       (1'b0),
    .req_sync      (req_sync),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_err       (rsp_err),
    .core_ready    (core_ready),
    .cadence_error (events[0]),
    .saturation    (events[1]),
    .conflict      (events[5:2]),
    .overflow      (events[9:6]),
    .done_valid    (events[0] && events[9]),
    .done_tag      (events_tag),
    .map_wr_req    (map_wr_req),
    .map_wr_index  (map_wr_index),
    .map_wr_data   (map_wr_data),
    .map_wr_done   (map_wr_done),
    .map_rd_index  (map_rd_index),
    .map_rd_data   (router_rd_data),
    .enable        (enable),
    .stream_enable (stream_enable),
    .offset0       (offset0),
    .offset1       (offset1),
    .offset2       (offset2),
    .offset3       (offset3)
  );

  // APB MASTER
  // The master is reset by presetn like any APB master, so a transfer ends
  // when presetn falls.
  logic master_psel = 1'b0;
  logic master_penable = 1'b0;
  logic [3:0] wait_cycles = 4'd0;

  assign psel = master_psel && presetn;
  assign penable = master_penable && presetn;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      master_psel <= 1'b0;
      master_penable <= 1'b0;
      wait_cycles <= 4'd0;
    end else if (!master_psel || (master_penable && pready)) begin
      master_psel <= master_start;
      master_penable <= 1'b0;
      wait_cycles <= 4'd0;
      pwrite <= master_write;
      paddr <= master_addr;
      pwdata <= master_wdata;
    end else begin
      master_penable <= 1'b1;
      wait_cycles <= wait_cycles < 4'd15 ? wait_cycles + 4'd1 : wait_cycles;
    end
  end

  // ROUTER MAP PORT
  logic [4:0] map_wait = 5'd0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      map_wr_done <= 1'b0;
      map_wait <= 5'd0;
    end else if (map_wr_req && !map_wr_done) begin
      map_wr_done <= router_done || map_wait == 5'(MAP_LATENCY_MAX - 1);
      map_wait <= map_wait + 5'd1;
    end else begin
      map_wr_done <= 1'b0;
      map_wait <= 5'd0;
    end
  end

  // MONITORS
  logic started = 1'b0;
  logic req_before = 1'b0;
  logic psel_before = 1'b0;
  logic ack_before = 1'b0;
  logic map_before = 1'b0;
  logic token = 1'b0;
  logic taken = 1'b0;
  logic raised = 1'b0;
  logic serial = 1'b0;
  logic serial_before = 1'b0;
  logic [9:0] addr_before = 10'd0;
  logic [31:0] wdata_before = 32'd0;
  logic write_before = 1'b0;

  logic core_rst_n_before = 1'b0;
  logic [24:0] config_before = 25'd0;

  logic req_rise;
  logic take;
  logic [24:0] config_now;

  assign config_now = {enable, stream_enable, offset0, offset1, offset2, offset3};

  assign req_rise = req && !req_before;
  assign take = started && ((ack && !ack_before && !map_before) || (map_wr_req && !map_before));

  always @($global_clock) begin
    started <= 1'b1;
    req_before <= req;
    psel_before <= psel;
    ack_before <= ack;
    map_before <= map_wr_req;
    addr_before <= req_addr;
    wdata_before <= req_wdata;
    write_before <= req_write;
    core_rst_n_before <= core_rst_n;
    config_before <= config_now;
    if (req_rise) begin
      token <= 1'b1;
      taken <= 1'b0;
    end else if (take) begin
      token <= 1'b0;
      taken <= 1'b1;
    end
  end

  // Each new transfer of the master flips serial, which clears raised.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      serial <= 1'b0;
    end else if ((!master_psel || (master_penable && pready)) && master_start) begin
      serial <= !serial;
    end
  end

  always @($global_clock) begin
    serial_before <= serial;
    if (serial != serial_before) begin
      raised <= 1'b0;
    end else if (req_rise) begin
      raised <= 1'b1;
    end
  end

  // PROPERTIES
  always @(*) begin
    if (started) begin

      // no replay: every access that the core takes has its own request
      assert (!take || token);

      // a register write takes effect only when the core takes an access
      assert (config_now == config_before || take || !core_rst_n_before);

      // the held request changes only when a new request is raised
      assert (req_rise || (req_addr == addr_before && req_wdata == wdata_before && req_write == write_before));

      // one request per transfer of the master, and only inside one
      assert (!req_rise || (psel_before && !raised));

      // pready only inside a transfer, and never in reset
      assert (!pready || psel);
      assert (!pready || apb_rst_n);
    end
  end

  always @(posedge pclk) begin
    if (started && presetn) begin

      // a transfer that ends without pslverr was taken by the core
      assert (!(master_psel && master_penable && pready && !pslverr) || taken);

      // no deadlock: every transfer ends within a bounded number of cycles
      assert (wait_cycles <= 4'(TRANSFER_CYCLES_MAX));
    end
  end

  // REACHED CASES
  always @(posedge pclk) begin
    if (started && presetn) begin
      cover (master_psel && master_penable && pready && !pslverr && pwrite);
      cover (master_psel && master_penable && pready && pslverr && taken);
      cover (master_psel && master_penable && pready && pslverr && !taken && !rst_n);
    end
  end

  always @(*) begin
    if (started) begin
      cover (ack && !ack_before && !req);
      cover (map_wr_done && rst_n && presetn);
    end
  end

endmodule
