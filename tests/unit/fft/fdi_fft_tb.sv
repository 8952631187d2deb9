// Unit testbench of fdi_fft against the model's bins and saturation cycles.
`timescale 1ns/1ps

module fdi_fft_tb;

  localparam int LATENCY = 28;
  localparam int MAX_GROUPS = 512;
  localparam int MAX_FRAMES = 2048;
  localparam int HORIZON = 1 << 17;
  localparam int RESET_CYCLES = 40;

  // CLOCK AND DUT
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic         core_rst_n;
  logic         in_valid;
  logic         in_start;
  logic         in_end;
  logic         in_keep;
  logic [7:0]   in_tag;
  logic [63:0]  in_data;
  logic         look_start;
  logic         out_valid;
  logic         out_start;
  logic         out_end;
  logic [7:0]   out_tag;
  logic         out_keep;
  logic [111:0] out_data;
  logic         busy;
  logic         saturation;

  fdi_fft dut (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_end     (in_end),
    .in_keep    (in_keep),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .look_start (look_start),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_end    (out_end),
    .out_tag    (out_tag),
    .out_keep   (out_keep),
    .out_data   (out_data),
    .busy       (busy),
    .saturation (saturation)
  );

  // VECTORS
  logic [63:0] beats [MAX_GROUPS*12];
  logic [27:0] normal_bins [MAX_GROUPS*64];
  logic [27:0] zero_bins [MAX_GROUPS*64];
  logic [47:0] sat_cycles [MAX_GROUPS*2];
  int          groups;

  function automatic int count_words(input string path);
    int    file;
    int    words;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    words = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        words++;
      end
    end
    $fclose(file);
    return words;
  endfunction

  task automatic load(input string stream);
    string cases;
    string vectors;
    cases = "tests/cases/";
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/fft/vectors/";
    end
    $readmemh({cases, stream, "_beats.hex"}, beats);
    $readmemh({cases, stream, "_bins.hex"}, normal_bins);
    $readmemh({cases, stream, "_bins_zero.hex"}, zero_bins);
    $readmemh({vectors, stream, "_satcycles.hex"}, sat_cycles);
    groups = count_words({cases, stream, "_beats.hex"}) / 12;
    if (groups == 0) begin
      $display("BENCH FAIL: no beats in %s%s_beats.hex", cases, stream);
      $finish;
    end
    $display("loaded %0d groups of %s", groups, stream);
  endtask

  // EXPECTATIONS
  // Indexed by cycle: the frame and position in the output register, busy and saturation.
  int   out_frame [HORIZON];
  int   out_position [HORIZON];
  bit   look_expected [HORIZON];
  bit   busy_expected [HORIZON];
  bit   saturation_expected [HORIZON];
  int   frame_group [MAX_FRAMES];
  bit   frame_zero [MAX_FRAMES];
  bit   frame_keep [MAX_FRAMES];
  int   frame_start [MAX_FRAMES];
  int   latency_low;
  int   latency_high;
  int   frames_sent;
  int   frames_checked;
  int   cycle;
  int   errors;
  int   saturation_events;

  function automatic logic [3:0] bitrev4(input logic [3:0] t);
    return {t[0], t[1], t[2], t[3]};
  endfunction

  task automatic expect_frame(input int start, input int frame);
    logic [47:0] mask;
    mask = sat_cycles[2*frame_group[frame] + int'(frame_zero[frame])];
    for (int t = 0; t < 16; t++) begin
      out_frame[start+LATENCY+t] = frame;
      out_position[start+LATENCY+t] = t;
    end
    look_expected[start+LATENCY-1] = 1'b1;
    for (int r = 1; r <= LATENCY + 16; r++) begin
      busy_expected[start+r] = 1'b1;
    end
    for (int r = 0; r < 48; r++) begin
      if (mask[r]) begin
        saturation_expected[start+r] = 1'b1;
      end
    end
  endtask

  // A reset loses every frame in flight from the cycle after its first edge.
  task automatic forget_from(input int first);
    for (int c = first; c < HORIZON; c++) begin
      out_frame[c] = -1;
      look_expected[c] = 1'b0;
      busy_expected[c] = 1'b0;
      saturation_expected[c] = 1'b0;
    end
  endtask

  // MONITOR
  bit in_reset = 1'b1;   // the outputs come from an edge in reset

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_reset <= !core_rst_n;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  int          seen_frame;      // frame and position in the output register
  int          seen_position;
  bit          seen_valid;
  bit          seen_look;
  int          bin_index;
  logic [27:0] bin_expected;

  always @(negedge clk) begin
    if (in_reset) begin
      if (out_valid !== 1'b0 || out_start !== 1'b0 || out_end !== 1'b0 || look_start !== 1'b0 || busy !== 1'b0 || saturation !== 1'b0) begin
        fail("outputs active in reset");
      end
    end else if (cycle < HORIZON) begin
      seen_frame = out_frame[cycle];
      seen_position = out_position[cycle];
      seen_valid = (seen_frame >= 0);
      seen_look = look_expected[cycle];
      if (out_valid !== seen_valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, seen_valid));
      end
      if (out_start !== (seen_valid && seen_position == 0)) begin
        fail($sformatf("out_start %b", out_start));
      end
      if (out_end !== (seen_valid && seen_position == 15)) begin
        fail($sformatf("out_end %b", out_end));
      end
      if (look_start !== seen_look) begin
        fail($sformatf("look_start %b, expected %b", look_start, seen_look));
      end
      if (busy !== busy_expected[cycle]) begin
        fail($sformatf("busy %b, expected %b", busy, busy_expected[cycle]));
      end
      if (saturation !== saturation_expected[cycle]) begin
        fail($sformatf("saturation %b, expected %b", saturation, saturation_expected[cycle]));
      end
      if (saturation === 1'b1) begin
        saturation_events++;
      end
      if (seen_valid) begin
        for (int q = 0; q < 4; q++) begin
          bin_index = int'(bitrev4(4'(seen_position))) + 16 * q;
          bin_expected = frame_zero[seen_frame] ? zero_bins[64*frame_group[seen_frame]+bin_index] : normal_bins[64*frame_group[seen_frame]+bin_index];
          if (out_data[28*q +: 28] !== bin_expected) begin
            fail($sformatf("frame %0d bin %0d: %h, expected %h", seen_frame, bin_index, out_data[28*q +: 28], bin_expected));
          end
        end
        if (seen_position == 0 && out_start === 1'b1) begin
          latency_low = (cycle - frame_start[seen_frame] < latency_low) ? cycle - frame_start[seen_frame] : latency_low;
          latency_high = (cycle - frame_start[seen_frame] > latency_high) ? cycle - frame_start[seen_frame] : latency_high;
        end
        if (seen_position == 0) begin
          if (out_tag !== 8'(seen_frame) || out_keep !== frame_keep[seen_frame]) begin
            fail($sformatf("frame %0d tag %h keep %b", seen_frame, out_tag, out_keep));
          end
        end
        if (seen_position == 15) begin
          frames_checked++;
        end
      end
    end
  end

  // DRIVER
  // Junk between slots is random or full scale, the largest that the stages pass along.
  task automatic idle(input int count, input bit junk);
    logic [63:0] pattern;
    case ($urandom % 3)
      0:       pattern = 64'h8080_8080_8080_8080;
      1:       pattern = 64'h7f80_807f_7f80_807f;
      default: pattern = 64'h0;
    endcase
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_start = 1'b0;
      in_end = 1'b0;
      in_keep = junk ? 1'($urandom) : 1'b0;
      in_tag = junk ? 8'($urandom) : 8'h00;
      in_data = junk ? ((pattern != 64'h0) ? pattern : {$urandom, $urandom}) : 64'h0;
    end
  endtask

  task automatic send(input int group, input bit zero, input bit keep);
    int frame;
    frame = frames_sent;
    frame_group[frame] = group;
    frame_zero[frame] = zero;
    frame_keep[frame] = keep;
    frames_sent++;
    for (int c = 0; c < 16; c++) begin
      @(negedge clk);
      if (c == 0) begin
        frame_start[frame] = cycle;
        expect_frame(cycle, frame);
      end
      in_valid = 1'b1;
      in_start = (c == 0);
      in_end = (c == 15);
      in_keep = keep;
      in_tag = 8'(frame);
      if (c >= 4) begin
        in_data = beats[12*group+c-4];
      end else if (zero || group == 0) begin
        in_data = 64'h0;
      end else begin
        in_data = beats[12*(group-1)+8+c];
      end
    end
  endtask

  task automatic reset(input int count);
    @(negedge clk);
    core_rst_n = 1'b0;
    forget_from(cycle + 1);
    in_valid = 1'b0;
    in_start = 1'b0;
    repeat (count - 1) @(negedge clk);
    core_rst_n = 1'b1;
  endtask

  // TESTS
  string test;
  string stream;
  int    seed;
  int    max_gap;
  int    resets;
  int    reset_every;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stream = (test == "fullscale" || test == "reset") ? "fullscale" : "random";
    max_gap = (test == "random") ? 0 : 20;
    load(stream);

    for (int c = 0; c < HORIZON; c++) begin
      out_frame[c] = -1;
      out_position[c] = 0;
      look_expected[c] = 1'b0;
      busy_expected[c] = 1'b0;
      saturation_expected[c] = 1'b0;
    end
    cycle = 0;
    errors = 0;
    frames_sent = 0;
    frames_checked = 0;
    saturation_events = 0;
    latency_low = HORIZON;
    latency_high = 0;
    resets = 0;
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_end = 1'b0;
    in_keep = 1'b0;
    in_tag = 8'h00;
    in_data = 64'h0;
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    idle(3, max_gap > 0);

    // Back to back once with the normal overlap, then with gaps of 0 to max_gap cycles,
    // both overlaps, cancelled frames and junk between the slots.
    for (int pass = 0; pass < ((test == "random") ? 1 : 2); pass++) begin
      reset_every = (test == "reset") ? 5 + int'($urandom % 7) : 0;
      for (int g = 0; g < groups; g++) begin
        if (pass == 0) begin
          send(g, 1'b0, 1'b1);
        end else begin
          idle(int'($urandom % (max_gap + 1)), 1'b1);
          send(g, 1'($urandom), 1'($urandom));
        end
        if (reset_every > 0 && g % reset_every == reset_every - 1) begin
          idle(int'($urandom % 40), 1'b1);
          reset(RESET_CYCLES);
          resets++;
        end
      end
    end
    idle(LATENCY + 24, 1'b1);

    $display("frames sent %0d, checked %0d, resets %0d, saturation events %0d, in_start to out_start %0d to %0d cycles",
             frames_sent, frames_checked, resets, saturation_events, latency_low, latency_high);
    if (frames_checked == 0 || (resets == 0 && frames_checked != frames_sent)) begin
      fail("frames lost");
    end
    if (latency_low != LATENCY || latency_high != LATENCY) begin
      fail("latency");
    end
    if (stream == "fullscale" && saturation_events == 0) begin
      fail("no saturation seen");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(HORIZON * 1.0 - 10);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
