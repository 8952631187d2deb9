// Radix-2 single-delay feedback stage of one FFT lane, with the -j of the radix-2 squared form.
module fdi_fft_sdf_stage #(
  parameter int DELAY = 8,
  parameter int SELECT = 3,       // position bit that selects the butterfly
  parameter int IN_WIDTH = 8,
  parameter bit ROTATE = 1'b0     // -j on the inputs whose positions have bits SELECT and SELECT + 1 set
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                in_start,
  input  logic [IN_WIDTH-1:0] in_i,
  input  logic [IN_WIDTH-1:0] in_q,
  output logic                start_next,   // out_start of the next cycle
  output logic                out_start,
  output logic                busy,
  output logic [IN_WIDTH:0]   out_i,
  output logic [IN_WIDTH:0]   out_q
);

  localparam int WIDTH = IN_WIDTH + 1;

  // CONTROL
  // Each lane and stage keeps its own copy of the phase and of every select, so that no select
  // register drives more than the 2 x WIDTH muxes of one component.
  (* keep *) logic [3:0] phase;     // position of the input element
  (* keep *) logic       active;
  (* keep *) logic       phase_add_i;
  (* keep *) logic       phase_add_q;

  logic       window;
  logic [3:0] position;
  logic [3:0] position_next;
  logic       active_next;
  logic       add_next;

  assign window = in_start | active;
  assign position = in_start ? 4'd0 : phase;
  assign position_next = position + 4'd1;
  assign active_next = window & (position != 4'd15);
  assign add_next = active_next & position_next[SELECT];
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
    phase_add_i <= add_next;
    phase_add_q <= add_next;
    out_start <= start_next;
  end

  // OPERANDS
  logic [WIDTH-1:0] head_i;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] sum_i;
  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] difference_i;
  logic [WIDTH-1:0] difference_q;

  if (ROTATE) begin : g_rotate
    // -j x = (x_q, -x_i): I takes x_q, and Q takes x_i with the two adders swapped
    (* keep *) logic phase_swap_i;
    (* keep *) logic phase_swap_q;
    (* keep *) logic phase_negate_q;

    logic             rotate_next;
    logic [WIDTH-1:0] operand_i;
    logic [WIDTH-1:0] operand_q;
    logic [WIDTH:0]   plus_q;
    logic [WIDTH:0]   minus_q;

    assign rotate_next = add_next & position_next[SELECT+1];

    always_ff @(posedge clk) begin
      phase_swap_i <= rotate_next;
      phase_swap_q <= rotate_next;
      phase_negate_q <= rotate_next;
    end

    assign operand_i = phase_swap_i ? {in_q[IN_WIDTH-1], in_q} : {in_i[IN_WIDTH-1], in_i};
    assign operand_q = phase_swap_q ? {in_i[IN_WIDTH-1], in_i} : {in_q[IN_WIDTH-1], in_q};

    // The low bit carries the +1 of the negation into the sum.
    assign plus_q = {head_q, 1'b1} + {operand_q ^ {WIDTH{phase_negate_q}}, phase_negate_q};
    assign minus_q = {head_q, 1'b1} + {operand_q ^ {WIDTH{~phase_negate_q}}, ~phase_negate_q};

    assign sum_i = head_i + operand_i;
    assign difference_i = head_i - operand_i;
    assign sum_q = plus_q[WIDTH:1];
    assign difference_q = minus_q[WIDTH:1];
  end else begin : g_plain
    assign sum_i = head_i + {in_i[IN_WIDTH-1], in_i};
    assign difference_i = head_i - {in_i[IN_WIDTH-1], in_i};
    assign sum_q = head_q + {in_q[IN_WIDTH-1], in_q};
    assign difference_q = head_q - {in_q[IN_WIDTH-1], in_q};
  end

  // DELAY LINE AND BUTTERFLY
  // The first half of a frame fills the line and sends out the differences of the frame before.
  // The second half adds to the head and feeds the differences back.
  logic [WIDTH-1:0] line_i [DELAY];
  logic [WIDTH-1:0] line_q [DELAY];

  assign head_i = line_i[DELAY-1];
  assign head_q = line_q[DELAY-1];

  always_ff @(posedge clk) begin
    line_i[0] <= phase_add_i ? difference_i : {in_i[IN_WIDTH-1], in_i};
    line_q[0] <= phase_add_q ? difference_q : {in_q[IN_WIDTH-1], in_q};
    for (int k = 1; k < DELAY; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
    out_i <= phase_add_i ? sum_i : head_i;
    out_q <= phase_add_q ? sum_q : head_q;
  end

endmodule
