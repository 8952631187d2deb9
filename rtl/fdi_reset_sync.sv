// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module fdi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The first stage holds the level inverted. The kit's flops have only an
  // inverted output, so this joins the two stages with no gate between them.
  logic stage1_n;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b1;
      stage2 <= 1'b0;
    end else begin
      stage1_n <= 1'b0;
      stage2 <= ~stage1_n;
    end
  end

  // Shifting must not be disturbed by the reset pin, so test mode holds the reset released.
  assign rst_sync_n = stage2 | test_mode;

endmodule
