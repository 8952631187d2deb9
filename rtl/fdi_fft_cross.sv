// Two radix-2 stages across the four lanes, which form the FFT output register and its markers.
module fdi_fft_cross #(
  parameter int IN_WIDTH = 12
) (
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         in_start,
  input  logic [3:0][IN_WIDTH-1:0]     in_i,
  input  logic [3:0][IN_WIDTH-1:0]     in_q,
  output logic                         look_start,
  output logic                         out_valid,
  output logic                         out_start,
  output logic                         out_end,
  output logic                         busy,
  output logic [3:0][IN_WIDTH+1:0]     out_i,
  output logic [3:0][IN_WIDTH+1:0]     out_q
);

  localparam int WIDTH = IN_WIDTH + 1;

  function automatic logic [WIDTH-1:0] extend(input logic [IN_WIDTH-1:0] x);
    return {x[IN_WIDTH-1], x};
  endfunction

  function automatic logic [WIDTH:0] widen(input logic [WIDTH-1:0] x);
    return {x[WIDTH-1], x};
  endfunction

  // FIRST STAGE
  // a0 = z0 + z2, a1 = z0 - z2, b0 = z1 + z3, b1 = z1 - z3
  logic [WIDTH-1:0] a0_i;
  logic [WIDTH-1:0] a0_q;
  logic [WIDTH-1:0] a1_i;
  logic [WIDTH-1:0] a1_q;
  logic [WIDTH-1:0] b0_i;
  logic [WIDTH-1:0] b0_q;
  logic [WIDTH-1:0] b1_i;
  logic [WIDTH-1:0] b1_q;

  always_ff @(posedge clk) begin
    a0_i <= extend(in_i[0]) + extend(in_i[2]);
    a0_q <= extend(in_q[0]) + extend(in_q[2]);
    a1_i <= extend(in_i[0]) - extend(in_i[2]);
    a1_q <= extend(in_q[0]) - extend(in_q[2]);
    b0_i <= extend(in_i[1]) + extend(in_i[3]);
    b0_q <= extend(in_q[1]) + extend(in_q[3]);
    b1_i <= extend(in_i[1]) - extend(in_i[3]);
    b1_q <= extend(in_q[1]) - extend(in_q[3]);
  end

  // SECOND STAGE
  // Lane q carries X[k1 + 16q]: a0 + b0, a1 - j b1, a0 - b0, a1 + j b1
  always_ff @(posedge clk) begin
    out_i[0] <= widen(a0_i) + widen(b0_i);
    out_q[0] <= widen(a0_q) + widen(b0_q);
    out_i[1] <= widen(a1_i) + widen(b1_q);
    out_q[1] <= widen(a1_q) - widen(b1_i);
    out_i[2] <= widen(a0_i) - widen(b0_i);
    out_q[2] <= widen(a0_q) - widen(b0_q);
    out_i[3] <= widen(a1_i) - widen(b1_q);
    out_q[3] <= widen(a1_q) + widen(b1_i);
  end

  // MARKERS
  (* keep *) logic [3:0] count;   // position of the bin in the output register

  assign busy = out_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      look_start <= 1'b0;
      out_start <= 1'b0;
      out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      look_start <= in_start;
      out_start <= look_start;
      out_valid <= look_start | (out_valid & (count != 4'd15));
      out_end <= out_valid & (count == 4'd14);
    end
  end

  always_ff @(posedge clk) begin
    count <= look_start ? 4'd0 : count + 4'd1;
  end

endmodule
