// Complex rotator by a table twiddle with one rounding half up and saturation per component.
module fdi_fft_rotator #(
  parameter int IN_WIDTH = 10,
  parameter int KIND = 0,          // twiddle table, see fdi_fft_twiddle
  parameter int LANE = 0,
  parameter int STEPS = 3,         // 3: tree, low sum, high sum and clip; 4: clip on its own
  parameter int SPLIT = 13         // first bit of the high sum
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                start_soon,   // the first element arrives two cycles later
  input  logic [IN_WIDTH-1:0] in_i,
  input  logic [IN_WIDTH-1:0] in_q,
  output logic                out_start,
  output logic                busy,
  output logic                saturation,
  output logic [IN_WIDTH-1:0] out_i,
  output logic [IN_WIDTH-1:0] out_q
);

  import fdi_fft_pkg::*;

  localparam int PRODUCT = IN_WIDTH + 11;      // holds a x c + b x s and the rounding
  localparam int ROUNDED = PRODUCT - 10;
  localparam int HIGH = PRODUCT - SPLIT;
  localparam int LOW = SPLIT - 10;
  localparam logic [IN_WIDTH-1:0] MAXIMUM = {1'b0, {(IN_WIDTH-1){1'b1}}};
  localparam logic [IN_WIDTH-1:0] MINIMUM = {1'b1, {(IN_WIDTH-1){1'b0}}};

  // PARTIAL PRODUCTS
  // Booth row of x times one digit. The sign of each row is extended by inverting its top bit
  // and adding a constant, and the +1 of a negative digit goes into a free bit of the next row.
  function automatic logic [PRODUCT-1:0] booth_row(
    input logic [IN_WIDTH-1:0] x,
    input logic [2:0]          select,
    input logic                lower_negative,
    input int                  digit
  );
    logic [IN_WIDTH:0]   magnitude;
    logic [IN_WIDTH:0]   flipped;
    logic [PRODUCT-1:0]  row;
    magnitude = ({(IN_WIDTH+1){select[0]}} & {x[IN_WIDTH-1], x}) | ({(IN_WIDTH+1){select[1]}} & {x, 1'b0});
    flipped = magnitude ^ {(IN_WIDTH+1){select[2]}};
    row = '0;
    row[2*digit +: IN_WIDTH+1] = {~flipped[IN_WIDTH], flipped[IN_WIDTH-1:0]};
    if (digit > 0) begin
      row[2*digit-2] = lower_negative;
    end
    return row;
  endfunction

  // Six rows of x t from the digits of t
  function automatic logic [6*PRODUCT-1:0] product_rows(
    input logic [IN_WIDTH-1:0] x,
    input logic [17:0]         digits
  );
    logic [6*PRODUCT-1:0] rows;
    rows[0 +: PRODUCT] = booth_row(x, digits[0 +: 3], 1'b0, 0);
    for (int digit = 1; digit < 6; digit++) begin
      rows[PRODUCT*digit +: PRODUCT] = booth_row(x, digits[3*digit +: 3], digits[3*digit-1], digit);
    end
    return rows;
  endfunction

  // Sign constants of the twelve rows and the rounding half
  function automatic logic [PRODUCT-1:0] offset();
    logic [PRODUCT-1:0] value;
    value = PRODUCT'(512);
    for (int digit = 0; digit < 6; digit++) begin
      value = value - (PRODUCT'(2) << (IN_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [PRODUCT-1:0] OFFSET = offset();

  // +1 of the top rows of both products at bit 10
  function automatic logic [PRODUCT-1:0] last_row(input logic first, input logic second);
    return OFFSET + (PRODUCT'(first) << 10) + (PRODUCT'(second) << 10);
  endfunction

  function automatic logic [2*PRODUCT-1:0] compress(
    input logic [PRODUCT-1:0] x,
    input logic [PRODUCT-1:0] y,
    input logic [PRODUCT-1:0] z
  );
    logic [PRODUCT-1:0] sum;
    logic [PRODUCT-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Thirteen rows to two in five levels of carry-save adders
  function automatic logic [2*PRODUCT-1:0] reduce(input logic [13*PRODUCT-1:0] rows);
    logic [9*PRODUCT-1:0] first;
    logic [6*PRODUCT-1:0] second;
    logic [4*PRODUCT-1:0] third;
    logic [3*PRODUCT-1:0] fourth;
    for (int k = 0; k < 4; k++) begin
      first[2*PRODUCT*k +: 2*PRODUCT] = compress(rows[3*PRODUCT*k +: PRODUCT], rows[(3*k+1)*PRODUCT +: PRODUCT], rows[(3*k+2)*PRODUCT +: PRODUCT]);
    end
    first[8*PRODUCT +: PRODUCT] = rows[12*PRODUCT +: PRODUCT];
    for (int k = 0; k < 3; k++) begin
      second[2*PRODUCT*k +: 2*PRODUCT] = compress(first[3*PRODUCT*k +: PRODUCT], first[(3*k+1)*PRODUCT +: PRODUCT], first[(3*k+2)*PRODUCT +: PRODUCT]);
    end
    for (int k = 0; k < 2; k++) begin
      third[2*PRODUCT*k +: 2*PRODUCT] = compress(second[3*PRODUCT*k +: PRODUCT], second[(3*k+1)*PRODUCT +: PRODUCT], second[(3*k+2)*PRODUCT +: PRODUCT]);
    end
    fourth[0 +: 2*PRODUCT] = compress(third[0 +: PRODUCT], third[PRODUCT +: PRODUCT], third[2*PRODUCT +: PRODUCT]);
    fourth[2*PRODUCT +: PRODUCT] = third[3*PRODUCT +: PRODUCT];
    return compress(fourth[0 +: PRODUCT], fourth[PRODUCT +: PRODUCT], fourth[2*PRODUCT +: PRODUCT]);
  endfunction

  function automatic logic [IN_WIDTH-1:0] clip(input logic [ROUNDED-1:0] value);
    if (value[ROUNDED-1] == value[ROUNDED-2]) begin
      return value[IN_WIDTH-1:0];
    end
    return value[ROUNDED-1] ? MINIMUM : MAXIMUM;
  endfunction

  function automatic logic clipped(input logic [ROUNDED-1:0] value);
    return value[ROUNDED-1] ^ value[ROUNDED-2];
  endfunction

  // CONTROL
  // phase is the position of the element that arrives in the next cycle. The twiddle ROMs have
  // their own copies of it as addresses.
  (* keep *) logic [3:0] phase;
  (* keep *) logic       arriving;   // phase is a position of a frame
  (* keep *) logic       active;     // the input holds an element of a frame

  // Clip events count only for elements of a frame, which also keeps the event free of unknown
  // values while the lines still hold the data of before the reset.
  logic [STEPS-2:0] valid;   // an element of a frame in the registers after steps 1 to STEPS - 1

  assign busy = active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      arriving <= 1'b0;
      active <= 1'b0;
    end else begin
      arriving <= start_soon | (arriving & (phase != 4'd15));
      active <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    phase <= start_soon ? 4'd0 : phase + 4'd1;
    out_start <= arriving & (phase == 4'(STEPS));
    valid <= {valid[STEPS-3:0], active};
  end

  if (KIND == 1 && LANE == 0) begin : g_delay
    // W64^0 is exact, so lane 0 only matches the latency of the other lanes. Each register holds
    // the inverse of the one before, as in the delay lines of the stages, and an even number of
    // them restores the value.
    logic [IN_WIDTH-1:0] delay_i [STEPS-1];
    logic [IN_WIDTH-1:0] delay_q [STEPS-1];

    always_ff @(posedge clk) begin
      delay_i[0] <= ~in_i;
      delay_q[0] <= ~in_q;
      for (int k = 1; k < STEPS - 1; k++) begin
        delay_i[k] <= ~delay_i[k-1];
        delay_q[k] <= ~delay_q[k-1];
      end
      out_i <= delay_i[STEPS-2] ^ {IN_WIDTH{STEPS % 2 == 0}};
      out_q <= delay_q[STEPS-2] ^ {IN_WIDTH{STEPS % 2 == 0}};
    end

    assign saturation = 1'b0;
  end else begin : g_rotate
    // TWIDDLE
    // Each product has its own digit registers, so that a select drives one row, and each half
    // of the cosine and sine digits has its own ROM address. Digit bits that never change are
    // constants.
    localparam logic [17:0] COSINE_VARIES = varying_digits(KIND, LANE, 0);
    localparam logic [17:0] SINE_VARIES = varying_digits(KIND, LANE, 1);
    localparam logic [17:0] COSINE_FIXED = table_digits(KIND, LANE, 0, 0);
    localparam logic [17:0] SINE_FIXED = table_digits(KIND, LANE, 1, 0);
    localparam logic [17:0] NEGATIVE = {6{3'b100}};   // -s has the digits of s with their signs flipped

    (* keep *) logic [3:0] twiddle_address [4];      // cosine digits 0 to 2, 3 to 5, sine 0 to 2, 3 to 5

    logic [3:0][17:0] rom_digits;
    logic [17:0]      cosine_digits;
    logic [17:0]      sine_digits;
    logic [17:0]      real_cosine;   // digits of c for a c
    logic [17:0]      real_sine;     // s for b s
    logic [17:0]      imag_cosine;   // c for b c
    logic [17:0]      imag_sine;     // -s for a (-s)

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        twiddle_address[k] <= start_soon ? 4'd0 : twiddle_address[k] + 4'd1;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_table
      fdi_fft_twiddle #(
        .KIND      (KIND),
        .LANE      (LANE),
        .COMPONENT (k / 2)
      ) u_twiddle (
        .position (twiddle_address[k]),
        .digits   (rom_digits[k])
      );
    end

    assign cosine_digits = {rom_digits[1][17:9], rom_digits[0][8:0]};
    assign sine_digits = {rom_digits[3][17:9], rom_digits[2][8:0]};

    for (genvar b = 0; b < 18; b++) begin : g_digit
      if (COSINE_VARIES[b]) begin : g_cosine
        (* keep *) logic twiddle_real;
        (* keep *) logic twiddle_imag;

        always_ff @(posedge clk) begin
          twiddle_real <= cosine_digits[b];
          twiddle_imag <= cosine_digits[b];
        end

        assign real_cosine[b] = twiddle_real;
        assign imag_cosine[b] = twiddle_imag;
      end else begin : g_cosine
        assign real_cosine[b] = COSINE_FIXED[b];
        assign imag_cosine[b] = COSINE_FIXED[b];
      end

      if (SINE_VARIES[b]) begin : g_sine
        (* keep *) logic twiddle_real;
        (* keep *) logic twiddle_imag;

        always_ff @(posedge clk) begin
          twiddle_real <= sine_digits[b];
          twiddle_imag <= sine_digits[b] ^ NEGATIVE[b];
        end

        assign real_sine[b] = twiddle_real;
        assign imag_sine[b] = twiddle_imag;
      end else begin : g_sine
        assign real_sine[b] = SINE_FIXED[b];
        assign imag_sine[b] = SINE_FIXED[b] ^ NEGATIVE[b];
      end
    end

    // STEP 1: PRODUCTS TO CARRY-SAVE
    // real = a c + b s and imag = b c - a s for W = c - j s
    logic [13*PRODUCT-1:0] real_rows;
    logic [13*PRODUCT-1:0] imag_rows;
    logic [PRODUCT-1:0]    real_sum;
    logic [PRODUCT-1:0]    real_carry;
    logic [PRODUCT-1:0]    imag_sum;
    logic [PRODUCT-1:0]    imag_carry;

    assign real_rows[0 +: 6*PRODUCT] = product_rows(in_i, real_cosine);
    assign real_rows[6*PRODUCT +: 6*PRODUCT] = product_rows(in_q, real_sine);
    assign real_rows[12*PRODUCT +: PRODUCT] = last_row(real_cosine[17], real_sine[17]);
    assign imag_rows[0 +: 6*PRODUCT] = product_rows(in_q, imag_cosine);
    assign imag_rows[6*PRODUCT +: 6*PRODUCT] = product_rows(in_i, imag_sine);
    assign imag_rows[12*PRODUCT +: PRODUCT] = last_row(imag_cosine[17], imag_sine[17]);

    always_ff @(posedge clk) begin
      {real_carry, real_sum} <= reduce(real_rows);
      {imag_carry, imag_sum} <= reduce(imag_rows);
    end

    // STEP 2: LOW SUM
    // Only the carry out of the bits below the rounding point is kept from them.
    logic [SPLIT:0]  real_low_next;
    logic [SPLIT:0]  imag_low_next;
    logic [LOW-1:0]  real_low;
    logic [LOW-1:0]  imag_low;
    logic            real_low_carry;
    logic            imag_low_carry;
    logic [HIGH-1:0] real_high_sum;
    logic [HIGH-1:0] real_high_carry;
    logic [HIGH-1:0] imag_high_sum;
    logic [HIGH-1:0] imag_high_carry;

    assign real_low_next = {1'b0, real_sum[SPLIT-1:0]} + {1'b0, real_carry[SPLIT-1:0]};
    assign imag_low_next = {1'b0, imag_sum[SPLIT-1:0]} + {1'b0, imag_carry[SPLIT-1:0]};

    always_ff @(posedge clk) begin
      real_low_carry <= real_low_next[SPLIT];
      imag_low_carry <= imag_low_next[SPLIT];
      real_low <= real_low_next[SPLIT-1:10];
      imag_low <= imag_low_next[SPLIT-1:10];
      real_high_sum <= real_sum[PRODUCT-1:SPLIT];
      real_high_carry <= real_carry[PRODUCT-1:SPLIT];
      imag_high_sum <= imag_sum[PRODUCT-1:SPLIT];
      imag_high_carry <= imag_carry[PRODUCT-1:SPLIT];
    end

    // STEP 3: HIGH SUM AND CLIP
    logic [HIGH:0]      real_high;
    logic [HIGH:0]      imag_high;
    logic [ROUNDED-1:0] real_rounded;
    logic [ROUNDED-1:0] imag_rounded;

    // The low bit carries the carry of the low sum into the high one.
    assign real_high = {real_high_sum, 1'b1} + {real_high_carry, real_low_carry};
    assign imag_high = {imag_high_sum, 1'b1} + {imag_high_carry, imag_low_carry};
    assign real_rounded = {real_high[HIGH:1], real_low};
    assign imag_rounded = {imag_high[HIGH:1], imag_low};

    if (STEPS == 3) begin : g_three
      always_ff @(posedge clk) begin
        out_i <= clip(real_rounded);
        out_q <= clip(imag_rounded);
        saturation <= valid[1] & (clipped(real_rounded) | clipped(imag_rounded));
      end
    end else begin : g_four
      logic [ROUNDED-1:0] real_held;
      logic [ROUNDED-1:0] imag_held;

      always_ff @(posedge clk) begin
        real_held <= real_rounded;
        imag_held <= imag_rounded;
        out_i <= clip(real_held);
        out_q <= clip(imag_held);
        saturation <= valid[2] & (clipped(real_held) | clipped(imag_held));
      end
    end
  end

endmodule
