// Twiddle ROM that gives the Booth digits of the cosine or sine of one rotator's table at a position.
module fdi_fft_twiddle #(
  parameter int KIND = 0,        // 0: lane rotator W16^(n3 (a + 2b)), 1: W64^(LANE k1)
  parameter int LANE = 0,
  parameter int COMPONENT = 0    // 0: cosine, 1: sine
) (
  input  logic [3:0]  position,
  output logic [17:0] digits     // {negative, two, one} of Booth digits 0 to 5
);

  import fdi_fft_pkg::*;

  function automatic logic [16*18-1:0] table_bits();
    logic [16*18-1:0] bits;
    for (int p = 0; p < 16; p++) begin
      bits[18*p +: 18] = table_digits(KIND, LANE, COMPONENT, p);
    end
    return bits;
  endfunction

  localparam logic [16*18-1:0] TABLE = table_bits();

  assign digits = TABLE[18*position +: 18];

endmodule
