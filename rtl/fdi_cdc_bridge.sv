// Synchronizers of the register handshake between pclk and clk.
module fdi_cdc_bridge (
  input  logic clk,
  input  logic pclk,

  // APB TO CORE
  input  logic req,
  output logic req_sync,

  // CORE TO APB
  input  logic ack,
  output logic ack_sync,
  input  logic core_ready,
  output logic core_ready_sync
);

  // The request data and the response stay in their source registers while
  // req or ack is high, so only these three levels are synchronized.
  fdi_sync u_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  fdi_sync u_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  fdi_sync u_core_ready (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

endmodule
