// Converter port registers next to the south pins, never gated.
module fdi_conv_in (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        conv_valid,
  input  logic [63:0] conv_data,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [63:0] beat_data
);

  // CONTROL
  // The framer's clock stops while it is idle, so the beat-after-gap flag is kept here on the ungated clock.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= conv_valid;
      beat_first <= conv_valid & ~beat_valid;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    beat_data <= conv_data;
  end

endmodule
