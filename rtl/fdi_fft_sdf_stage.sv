// Radix-2 single-delay feedback stage of one FFT lane.
module fdi_fft_sdf_stage #(
  parameter int DELAY = 8,
  parameter int SELECT = 3,       // position bit that selects the butterfly
  parameter int IN_WIDTH = 8,
  parameter bit ROTATE = 1'b0     // -j on the differences of positions with bit SELECT - 1 set
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                in_start,
  input  logic [IN_WIDTH-1:0] in_i,
  input  logic [IN_WIDTH-1:0] in_q,
  output logic                start_soon,   // out_start two cycles later
  output logic                out_start,
  output logic                busy,
  output logic [IN_WIDTH:0]   out_i,
  output logic [IN_WIDTH:0]   out_q
);

  localparam int WIDTH = IN_WIDTH + 1;
  localparam int SLICE = 5;                              // mux bits per select register
  localparam int COPIES = (WIDTH + SLICE - 1) / SLICE;

  // CONTROL
  // Each lane and stage keeps its own phase. The muxes are AND-OR with one-hot selects, and each
  // select has its own register for every five bits of a mux, which leaves room below 32 sinks
  // for the logic that synthesis duplicates for speed.
  (* keep *) logic [3:0] phase;   // position of the input element
  (* keep *) logic       active;

  logic       window;
  logic [3:0] position;
  logic [3:0] position_next;
  logic       active_next;
  logic       add_next;
  logic       turn_next;
  logic       start_next;

  assign window = in_start | active;
  assign position = in_start ? 4'd0 : phase;
  assign position_next = position + 4'd1;
  assign active_next = window & (position != 4'd15);
  assign add_next = active_next & position_next[SELECT];
  assign start_soon = window & (position == 4'(DELAY - 1));
  assign start_next = window & (position == 4'(DELAY));
  assign busy = active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    phase <= position_next;
    out_start <= start_next;
  end

  // SELECTS
  logic [COPIES-1:0] take_head_i;         // line head to the output
  logic [COPIES-1:0] take_head_q;
  logic [COPIES-1:0] take_sum_i;          // butterfly sum to the output
  logic [COPIES-1:0] take_sum_q;
  logic [COPIES-1:0] take_input_i;        // input into the line
  logic [COPIES-1:0] take_input_q;
  logic [COPIES-1:0] take_difference_i;   // butterfly difference into the line
  logic [COPIES-1:0] take_difference_q;
  logic [COPIES-1:0] take_turned_i;       // -j times the difference into the line
  logic [COPIES-1:0] take_turned_q;

  function automatic logic [WIDTH-1:0] spread(input logic [COPIES-1:0] select);
    logic [WIDTH-1:0] mask;
    for (int b = 0; b < WIDTH; b++) begin
      mask[b] = select[b / SLICE];
    end
    return mask;
  endfunction

  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) logic phase_head_i;
    (* keep *) logic phase_head_q;
    (* keep *) logic phase_sum_i;
    (* keep *) logic phase_sum_q;
    (* keep *) logic phase_input_i;
    (* keep *) logic phase_input_q;
    (* keep *) logic phase_difference_i;
    (* keep *) logic phase_difference_q;

    always_ff @(posedge clk) begin
      phase_head_i <= ~add_next;
      phase_head_q <= ~add_next;
      phase_sum_i <= add_next;
      phase_sum_q <= add_next;
      phase_input_i <= ~add_next;
      phase_input_q <= ~add_next;
      phase_difference_i <= add_next & ~turn_next;
      phase_difference_q <= add_next & ~turn_next;
    end

    assign take_head_i[k] = phase_head_i;
    assign take_head_q[k] = phase_head_q;
    assign take_sum_i[k] = phase_sum_i;
    assign take_sum_q[k] = phase_sum_q;
    assign take_input_i[k] = phase_input_i;
    assign take_input_q[k] = phase_input_q;
    assign take_difference_i[k] = phase_difference_i;
    assign take_difference_q[k] = phase_difference_q;
  end

  // BUTTERFLY
  logic [WIDTH-1:0] head_i;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] x_i;
  logic [WIDTH-1:0] x_q;
  logic [WIDTH-1:0] difference_i;
  logic [WIDTH-1:0] difference_q;
  logic [WIDTH-1:0] turned_i;
  logic [WIDTH-1:0] turned_q;

  assign x_i = {in_i[IN_WIDTH-1], in_i};
  assign x_q = {in_q[IN_WIDTH-1], in_q};
  assign difference_i = head_i - x_i;
  assign difference_q = head_q - x_q;

  if (ROTATE) begin : g_rotate
    assign turn_next = add_next & position_next[SELECT-1];

    for (genvar k = 0; k < COPIES; k++) begin : g_copy
      (* keep *) logic phase_turned_i;
      (* keep *) logic phase_turned_q;

      always_ff @(posedge clk) begin
        phase_turned_i <= turn_next;
        phase_turned_q <= turn_next;
      end

      assign take_turned_i[k] = phase_turned_i;
      assign take_turned_q[k] = phase_turned_q;
    end

    // -j (head - x) = (head_q - x_q, x_i - head_i)
    assign turned_i = difference_q;
    assign turned_q = x_i - head_i;
  end else begin : g_plain
    assign turn_next = 1'b0;
    assign take_turned_i = '0;
    assign take_turned_q = '0;
    assign turned_i = '0;
    assign turned_q = '0;
  end

  // DELAY LINE
  // The first half of a frame fills the line and sends out the differences of the frame before.
  // The second half adds to the head and feeds the differences back. Every entry holds the
  // inverse of the entry before it, because the flops have only an inverted output, and so the
  // shift needs no inverters.
  localparam bit HEAD_INVERTED = (DELAY % 2) == 0;

  logic [WIDTH-1:0] line_i [DELAY];
  logic [WIDTH-1:0] line_q [DELAY];

  assign head_i = line_i[DELAY-1] ^ {WIDTH{HEAD_INVERTED}};
  assign head_q = line_q[DELAY-1] ^ {WIDTH{HEAD_INVERTED}};

  // A register of its own for each entry, because synthesis turns an array
  // into a memory and names its bits differently in each netlist
  for (genvar k = 0; k < DELAY; k++) begin : g_tap
    logic [WIDTH-1:0] value_i;
    logic [WIDTH-1:0] value_q;

    if (k == 0) begin : g_first
      always_ff @(posedge clk) begin
        value_i <= (spread(take_input_i) & x_i) | (spread(take_difference_i) & difference_i) | (spread(take_turned_i) & turned_i);
        value_q <= (spread(take_input_q) & x_q) | (spread(take_difference_q) & difference_q) | (spread(take_turned_q) & turned_q);
      end
    end else begin : g_shift
      always_ff @(posedge clk) begin
        value_i <= ~line_i[k-1];
        value_q <= ~line_q[k-1];
      end
    end

    assign line_i[k] = value_i;
    assign line_q[k] = value_q;
  end

  always_ff @(posedge clk) begin
    out_i <= (spread(take_head_i) & head_i) | (spread(take_sum_i) & (head_i + x_i));
    out_q <= (spread(take_head_q) & head_q) | (spread(take_sum_q) & (head_q + x_q));
  end

endmodule
