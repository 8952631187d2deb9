// Overlap framer that locks on the converter cadence and feeds the FFT one 64-sample frame per slot.
module fdi_framer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  output logic        slot_valid,
  output logic        slot_start,
  output logic        slot_end,
  output logic        slot_keep,
  output logic [7:0]  slot_tag,
  output logic [63:0] slot_data,
  output logic        busy,
  output logic        cadence_error
);

  localparam logic [4:0] PHASE_LAST = 5'd15;  // last slot cycle
  localparam logic [4:0] PHASE_LOCK = 5'd16;  // a group starting here follows on exactly
  localparam logic [4:0] PHASE_IDLE = 5'd17;  // saturated

  logic [4:0]  phase;            // cycles since the first beat of the last emitted group
  logic        intact;           // group received without a cadence error so far
  logic        overlap_use;      // overlap of this slot is the previous group's tail
  logic [7:0]  sequence_number;
  logic [63:0] held [3];         // last three beats, newest first
  logic [63:0] overlap [4];      // tail of the previous group, oldest first

  logic        in_slot;
  logic        at_last;
  logic        at_lock;
  logic        expected;
  logic        start;
  logic        locked;
  logic        drop;
  logic        extra;
  logic        shift_overlap;
  logic [1:0]  quarter;          // slot cycle divided by four
  logic [63:0] tap;
  logic [63:0] data_next;

  // PHASE DECODE
  // The phase register never holds 0, so phases 1 to 15 are exactly the slot cycles after the first.
  assign in_slot = ~phase[4];
  assign at_last = (phase == PHASE_LAST);
  assign at_lock = (phase == PHASE_LOCK);
  assign expected = (phase[1:0] != 2'b11);
  assign quarter = phase[3:2];

  // LOCK AND CADENCE
  assign start = beat_first & phase[4] & enable;
  assign locked = intact & at_lock;
  assign drop = intact & in_slot & ~at_last & (beat_valid ^ expected);
  assign extra = intact & at_last & beat_valid;

  // SAMPLE SELECT
  // Beat i arrives in phase i + i/3 and leaves in slot cycle 4 + i, which puts it in held[2] for
  // cycles 4 to 7, held[1] for 8 to 11 and held[0] for 12 to 15.
  always_comb begin
    case (quarter)
      2'd0: tap = overlap_use ? overlap[0] : '0;
      2'd1: tap = held[2];
      2'd2: tap = held[1];
      default: tap = held[0];
    endcase
  end

  always_comb begin
    if (start) begin
      data_next = locked ? overlap[0] : '0;
    end else if (in_slot & intact & ~drop) begin
      data_next = tap;
    end else begin
      data_next = '0;
    end
  end

  // Slot cycles 0 to 3 read the overlap out and cycles 12 to 15 write the new tail in.
  assign shift_overlap = start | (in_slot & (quarter == 2'd0 | quarter == 2'd3));

  // CONTROL
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      intact <= 1'b0;
      overlap_use <= 1'b0;
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
      slot_end <= 1'b0;
      slot_keep <= 1'b0;
      cadence_error <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      if (start) begin
        phase <= 5'd1;
      end else if (phase != PHASE_IDLE) begin
        phase <= phase + 5'd1;
      end

      if (start) begin
        intact <= 1'b1;
      end else if (drop) begin
        intact <= 1'b0;
      end

      if (start) begin
        overlap_use <= locked;
      end

      slot_valid <= start | in_slot;
      slot_start <= start;
      slot_end <= at_last;
      slot_keep <= start | (in_slot & intact & ~drop);
      cadence_error <= drop | extra;

      if (slot_end & slot_keep) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      held[0] <= beat_data;
      held[1] <= held[0];
      held[2] <= held[1];
    end

    if (shift_overlap) begin
      overlap[0] <= overlap[1];
      overlap[1] <= overlap[2];
      overlap[2] <= overlap[3];
      overlap[3] <= held[0];
    end

    slot_data <= data_next;
  end

  assign slot_tag = sequence_number;

  // The gate may close only when nothing is in flight and the enable is clear.
  assign busy = enable | (phase != PHASE_IDLE);

endmodule
