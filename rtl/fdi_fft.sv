// Pipelined 64-point FFT of four lanes that takes one frame per 16-cycle slot.
module fdi_fft (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_end,
  input  logic         in_keep,
  input  logic [7:0]   in_tag,
  input  logic [63:0]  in_data,
  output logic         look_start,
  output logic         out_valid,
  output logic         out_start,
  output logic         out_end,
  output logic [7:0]   out_tag,
  output logic         out_keep,
  output logic [111:0] out_data,
  output logic         busy,
  output logic         saturation
);

  // LANES
  // Cycles from each start marker to the next: stage 1 9, stage 2 5, lane rotator 3, stage 3 3,
  // stage 4 2, W64 rotator 4, cross stages 2, which makes 28 from in_start to out_start.
  logic [3:0][5:0]        unit_busy;   // lane 0 stands for all lanes
  logic [3:0]             lane_saturation;
  logic [3:0]             w64_saturation;
  logic [3:0]             w64_start;
  logic [3:0][11:0]       w64_i;
  logic [3:0][11:0]       w64_q;
  logic [3:0]             stage2_start;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [8:0]  stage1_i;
    logic [8:0]  stage1_q;
    logic [9:0]  stage2_i;
    logic [9:0]  stage2_q;
    logic [9:0]  rotated_i;
    logic [9:0]  rotated_q;
    logic [10:0] stage3_i;
    logic [10:0] stage3_q;
    logic [11:0] stage4_i;
    logic [11:0] stage4_q;
    logic        stage1_start;
    logic        stage2_soon;
    logic        rotated_start;
    logic        stage3_start;
    logic        stage4_soon;

    fdi_fft_sdf_stage #(
      .DELAY    (8),
      .SELECT   (3),
      .IN_WIDTH (8),
      .ROTATE   (1'b1)
    ) u_stage1 (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .in_start   (in_start),
      .in_i       (in_data[16*l +: 8]),
      .in_q       (in_data[16*l+8 +: 8]),
      .start_soon (),
      .out_start  (stage1_start),
      .busy       (unit_busy[l][0]),
      .out_i      (stage1_i),
      .out_q      (stage1_q)
    );

    fdi_fft_sdf_stage #(
      .DELAY    (4),
      .SELECT   (2),
      .IN_WIDTH (9),
      .ROTATE   (1'b0)
    ) u_stage2 (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .in_start   (stage1_start),
      .in_i       (stage1_i),
      .in_q       (stage1_q),
      .start_soon (stage2_soon),
      .out_start  (stage2_start[l]),
      .busy       (unit_busy[l][1]),
      .out_i      (stage2_i),
      .out_q      (stage2_q)
    );

    fdi_fft_rotator #(
      .IN_WIDTH (10),
      .KIND     (0),
      .LANE     (l),
      .STEPS    (3),
      .SPLIT    (13)
    ) u_lane_rotator (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .start_soon (stage2_soon),
      .in_i       (stage2_i),
      .in_q       (stage2_q),
      .out_start  (rotated_start),
      .busy       (unit_busy[l][2]),
      .saturation (lane_saturation[l]),
      .out_i      (rotated_i),
      .out_q      (rotated_q)
    );

    fdi_fft_sdf_stage #(
      .DELAY    (2),
      .SELECT   (1),
      .IN_WIDTH (10),
      .ROTATE   (1'b1)
    ) u_stage3 (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .in_start   (rotated_start),
      .in_i       (rotated_i),
      .in_q       (rotated_q),
      .start_soon (),
      .out_start  (stage3_start),
      .busy       (unit_busy[l][3]),
      .out_i      (stage3_i),
      .out_q      (stage3_q)
    );

    fdi_fft_sdf_stage #(
      .DELAY    (1),
      .SELECT   (0),
      .IN_WIDTH (11),
      .ROTATE   (1'b0)
    ) u_stage4 (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .in_start   (stage3_start),
      .in_i       (stage3_i),
      .in_q       (stage3_q),
      .start_soon (stage4_soon),
      .out_start  (),
      .busy       (unit_busy[l][4]),
      .out_i      (stage4_i),
      .out_q      (stage4_q)
    );

    fdi_fft_rotator #(
      .IN_WIDTH (12),
      .KIND     (1),
      .LANE     (l),
      .STEPS    (4),
      .SPLIT    (14)
    ) u_w64_rotator (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .start_soon (stage4_soon),
      .in_i       (stage4_i),
      .in_q       (stage4_q),
      .out_start  (w64_start[l]),
      .busy       (unit_busy[l][5]),
      .saturation (w64_saturation[l]),
      .out_i      (w64_i[l]),
      .out_q      (w64_q[l])
    );
  end

  // CROSS STAGES
  logic             cross_busy;
  logic [3:0][13:0] bin_i;
  logic [3:0][13:0] bin_q;

  fdi_fft_cross #(
    .IN_WIDTH (12)
  ) u_cross (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .in_start   (w64_start[0]),
    .in_i       (w64_i),
    .in_q       (w64_q),
    .look_start (look_start),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_end    (out_end),
    .busy       (cross_busy),
    .out_i      (bin_i),
    .out_q      (bin_q)
  );

  for (genvar q = 0; q < 4; q++) begin : g_bin
    assign out_data[28*q +: 14] = bin_i[q];
    assign out_data[28*q+14 +: 14] = bin_q[q];
  end

  // TAG AND KEEP
  // Slots are at least 16 cycles apart, so the tag is held from in_start, again from the cycle
  // in which lane 0 reaches the lane rotator (14), and in the output register from look_start.
  // The framer decides keep only in the slot's last cycle (15), which is still 12 cycles ahead
  // of look_start and 16 ahead of the next slot's decision.
  logic [7:0] tag_early;
  logic [7:0] tag_late;
  logic       keep_held;

  always_ff @(posedge clk) begin
    if (in_start) begin
      tag_early <= in_tag;
    end
    if (in_end) begin
      keep_held <= in_keep;
    end
    if (stage2_start[0]) begin
      tag_late <= tag_early;
    end
    if (look_start) begin
      out_tag <= tag_late;
      out_keep <= keep_held;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      saturation <= 1'b0;
    end else begin
      busy <= in_start | (|unit_busy[0]) | cross_busy;
      saturation <= (|lane_saturation) | (|w64_saturation);
    end
  end

endmodule
