// Twiddle ROM of one rotator, indexed by the position of the element in its frame.
module fdi_fft_twiddle #(
  parameter int KIND = 0,  // 0: lane rotator W16^(n3 (a + 2b)), 1: W64^(LANE k1)
  parameter int LANE = 0
) (
  input  logic [3:0]  position,
  output logic [11:0] cosine,
  output logic [11:0] sine
);

  import fdi_fft_pkg::*;

  // Exponent of W64 at each position
  function automatic int exponent(input int p);
    int n3;
    int a;
    int b;
    if (KIND == 0) begin
      n3 = p % 4;
      b = (p / 4) % 2;
      a = p / 8;
      return 4 * n3 * (a + 2 * b);
    end
    return LANE * int'(bitrev4(4'(p)));
  endfunction

  function automatic logic [16*24-1:0] table_bits();
    logic [16*24-1:0] bits;
    for (int p = 0; p < 16; p++) begin
      bits[24*p +: 12] = 12'(cosine64(exponent(p)));
      bits[24*p + 12 +: 12] = 12'(sine64(exponent(p)));
    end
    return bits;
  endfunction

  localparam logic [16*24-1:0] TABLE = table_bits();

  assign cosine = TABLE[24*position +: 12];
  assign sine = TABLE[24*position + 12 +: 12];

endmodule
