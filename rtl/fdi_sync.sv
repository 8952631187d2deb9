// Two-flop synchronizer for a single level, without reset.
module fdi_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage holds the level inverted. The kit's flops have only an
  // inverted output, so this joins the two stages with no gate between them.
  logic stage1_n;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1_n <= ~d;
    stage2 <= ~stage1_n;
  end

  assign q = stage2;

endmodule
