// APB3 slave that carries each transfer to the core registers over a four-phase handshake.
module fdi_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE
  output logic        req,
  output logic [9:0]  req_addr,         // word address, paddr[11:2]
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack_sync,
  input  logic        core_ready_sync,  // core out of reset, seen in pclk
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  logic gclk;
  logic gate_enable;
  logic done;
  logic error;
  logic idle;
  logic start;
  logic refuse;
  logic finish;
  logic abandon;

  // CLOCK GATE
  assign gate_enable = !apb_rst_n || apb_psel || req || done;

  fdi_clock_gate u_gate (
    .clk     (pclk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // TRANSFER STEPS
  // A transfer is taken at the first edge out of reset that sees psel, so
  // penable is not needed. A transfer that the master carries on through an
  // APB reset is taken again as a new one.
  assign idle = apb_rst_n && !req && !done;

  assign start = apb_psel && idle && core_ready_sync && !ack_sync;

  assign refuse = apb_psel && idle && !core_ready_sync;

  assign finish = req && core_ready_sync && ack_sync;

  assign abandon = req && !core_ready_sync;

  // CONTROL
  always_ff @(posedge gclk) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      req <= start || (req && !finish && !abandon);
      done <= finish || abandon || refuse;
      error <= abandon || refuse || (finish && rsp_err);
    end
  end

  // REQUEST HOLD
  always_ff @(posedge gclk) begin
    if (start) begin
      req_addr <= apb_paddr[11:2];
      req_wdata <= apb_pwdata;
      req_write <= apb_pwrite;
    end
  end

  // RESPONSE
  // The core holds rsp_rdata while ack is high, so it is stable here when
  // ack_sync is seen.
  always_ff @(posedge gclk) begin
    if (finish) begin
      apb_prdata <= rsp_rdata;
    end else if (abandon || refuse) begin
      apb_prdata <= 32'd0;
    end
  end

  // Ready falls with the asynchronous edge of the reset, ahead of the first
  // reset clock.
  assign apb_pready = done && apb_rst_n;

  assign apb_pslverr = error;

endmodule
