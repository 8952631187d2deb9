// Transmit pass-through, two ungated register stages with no reset.
module fdi_tx_pipe #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tx_in,
  output logic [WIDTH-1:0] tx_out
);

  logic [WIDTH-1:0] stage_a;  // west column
  logic [WIDTH-1:0] stage_b;  // east column

  always_ff @(posedge clk) begin
    stage_a <= tx_in;
    stage_b <= stage_a;
  end

  assign tx_out = stage_b;

endmodule
