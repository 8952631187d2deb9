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

endpackage
