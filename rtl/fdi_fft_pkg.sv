// Twiddle table and index helpers of the 64-point FFT.
package fdi_fft_pkg;

  // round(1024 cos(2 pi m / 64)) for m = 0 to 16
  function automatic int quarter_cosine(input int m);
    case (m)
      0:       return 1024;
      1:       return 1019;
      2:       return 1004;
      3:       return 980;
      4:       return 946;
      5:       return 903;
      6:       return 851;
      7:       return 792;
      8:       return 724;
      9:       return 650;
      10:      return 569;
      11:      return 483;
      12:      return 392;
      13:      return 297;
      14:      return 200;
      15:      return 100;
      default: return 0;
    endcase
  endfunction

  // Real part of W64^m
  function automatic int cosine64(input int m);
    int r;
    r = m % 64;
    if (r < 0) begin
      r = r + 64;
    end
    if (r <= 16) begin
      return quarter_cosine(r);
    end
    if (r <= 32) begin
      return -quarter_cosine(32 - r);
    end
    if (r <= 48) begin
      return -quarter_cosine(r - 32);
    end
    return quarter_cosine(64 - r);
  endfunction

  // W64^m = cosine64(m) - j sine64(m)
  function automatic int sine64(input int m);
    return cosine64(m + 48);
  endfunction

  function automatic logic [3:0] bitrev4(input logic [3:0] t);
    return {t[0], t[1], t[2], t[3]};
  endfunction

  // Exponent of W64 at each position of a frame: kind 0 is the lane rotator W16^(n3 (a + 2b)),
  // kind 1 the W64 rotator W64^(lane k1) of lane lane.
  function automatic int twiddle_exponent(input int kind, input int lane, input int position);
    int n3;
    int a;
    int b;
    if (kind == 0) begin
      n3 = position % 4;
      b = (position / 4) % 2;
      a = position / 8;
      return 4 * n3 * (a + 2 * b);
    end
    return lane * int'(bitrev4(4'(position)));
  endfunction

  // Radix-4 Booth digits of a twiddle, {negative, two, one} for digits 0 to 5
  function automatic logic [17:0] booth_digits(input logic [11:0] t);
    logic [12:0] extended;
    logic [2:0]  bits;
    logic [17:0] digits;
    extended = {t, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      bits = extended[2*digit +: 3];
      digits[3*digit +: 3] = {bits[2], (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]), bits[1] ^ bits[0]};
    end
    return digits;
  endfunction

  // Booth digits of the cosine (component 0) or sine (component 1) of a table at a position
  function automatic logic [17:0] table_digits(input int kind, input int lane, input int component, input int position);
    int m;
    m = twiddle_exponent(kind, lane, position);
    return booth_digits(12'((component == 0) ? cosine64(m) : sine64(m)));
  endfunction

  // Digit bits of a table that differ between positions
  function automatic logic [17:0] varying_digits(input int kind, input int lane, input int component);
    logic [17:0] first;
    logic [17:0] varying;
    first = table_digits(kind, lane, component, 0);
    varying = '0;
    for (int position = 1; position < 16; position++) begin
      varying = varying | (table_digits(kind, lane, component, position) ^ first);
    end
    return varying;
  endfunction

endpackage
