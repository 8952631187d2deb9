`timescale 1ns/1ps
// Unit testbench of the converter port and framer against a look-ahead model of the framing rules.
module framer_tb;

  localparam int HALF = 5;

  // STIMULUS, ONE ENTRY PER CLK EDGE
  // Entry n is driven before edge n. The framer decides in the cycle after edge t, using the beat
  // captured at edge t and the enable driven for edge t + 1, and its registers show it after edge t + 1.
  bit          stim_valid  [$];
  bit          stim_enable [$];
  bit          stim_reset  [$];
  logic [63:0] stim_data   [$];

  bit enable_level;
  bit reset_level;
  int pattern_count;

  // EXPECTED, ONE ENTRY PER CLK EDGE
  bit          exp_valid [];
  bit          exp_start [];
  bit          exp_end   [];
  bit          exp_keep  [];
  bit          exp_error [];
  bit          exp_busy  [];  // before edge n + 1
  logic [7:0]  exp_tag   [];
  logic [63:0] exp_data  [];
  bit          captured  [];  // beat_valid after edge n
  bit          first     [];  // beat_first after edge n
  int          reset_next [];

  // COVERAGE OF THE STIMULUS
  int cover_drop [16];
  int cover_extra;
  int cover_overlap;
  int cover_late_after_whole;
  int cover_idle_after_whole;
  int cover_disable_at_start;
  int cover_enable_at_start;
  int cover_disable_in_slot;
  int cover_wrap;
  int cover_reuse;
  int cover_reset_in_slot;
  int cover_blocked_first;

  // DUT
  logic        clk;
  logic        core_rst_n;
  logic        conv_valid;
  logic [63:0] conv_data;
  logic        enable;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        gclk;
  logic        slot_valid;
  logic        slot_start;
  logic        slot_end;
  logic        slot_keep;
  logic [7:0]  slot_tag;
  logic [63:0] slot_data;
  logic        busy;
  logic        cadence_error;

  fdi_conv_in u_conv_in (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .conv_valid (conv_valid),
    .conv_data  (conv_data),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_data  (beat_data)
  );

  fdi_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable | busy | ~core_rst_n),
    .scan_en (1'b0),
    .gclk    (gclk)
  );

  fdi_framer u_framer (
    .clk           (gclk),
    .core_rst_n    (core_rst_n),
    .enable        (enable),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .slot_valid    (slot_valid),
    .slot_start    (slot_start),
    .slot_end      (slot_end),
    .slot_keep     (slot_keep),
    .slot_tag      (slot_tag),
    .slot_data     (slot_data),
    .busy          (busy),
    .cadence_error (cadence_error)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #HALF;
      clk = ~clk;
    end
  end

  // GENERATOR STEPS
  task automatic push(bit valid);
    stim_valid.push_back(valid);
    stim_enable.push_back(enable_level);
    stim_reset.push_back(reset_level);
    stim_data.push_back({$urandom, $urandom});
  endtask

  task automatic stream(int count);
    repeat (count) begin
      push(pattern_count % 4 != 3);
      pattern_count++;
    end
  endtask

  task automatic idle(int count);
    repeat (count) begin
      push(1'b0);
    end
  endtask

  // A gap long enough that the next beat starts a group, with the pattern begun afresh.
  task automatic restart(output int start_index);
    idle(24);
    pattern_count = 0;
    start_index = stim_valid.size();
  endtask

  task automatic flip(int index);
    stim_valid[index] = ~stim_valid[index];
  endtask

  // Sets the enable driven for the decision of cycle `decision` and every later entry.
  task automatic enable_from(int decision, bit level);
    for (int n = decision + 1; n < stim_valid.size(); n++) begin
      stim_enable[n] = level;
    end
    enable_level = level;
  endtask

  task automatic reset_at(int index, int count);
    for (int n = index; n < index + count; n++) begin
      stim_reset[n] = 1'b1;
    end
  endtask

  // SCENARIOS
  task automatic build_stimulus();
    int base;
    enable_level = 1'b0;
    reset_level = 1'b1;
    idle(6);
    reset_level = 1'b0;

    // Disabled, then enabled between two candidate beats
    pattern_count = 1;
    stream(42);
    enable_level = 1'b1;
    stream(16 * 20 + 5);

    // Every position of one fault in the third group, and two faults
    for (int position = 0; position < 20; position++) begin
      restart(base);
      stream(16 * 6);
      flip(base + 32 + position);
    end
    for (int position = 1; position < 15; position++) begin
      restart(base);
      stream(16 * 6);
      flip(base + 32 + position);
      flip(base + 32 + position + 2);
    end

    // Enable cleared and set at, before and after a group's first beat
    for (int offset = -2; offset <= 2; offset++) begin
      restart(base);
      stream(16 * 9);
      enable_from(base + 48 + offset, 1'b0);
      enable_from(base + 96 + offset, 1'b1);
    end

    // Enable cleared in the middle of a slot and set again mid-group
    restart(base);
    stream(16 * 8);
    enable_from(base + 37, 1'b0);
    enable_from(base + 70, 1'b1);

    // Enable cleared while hunting after a dropped group
    restart(base);
    stream(16 * 6);
    flip(base + 21);
    enable_from(base + 25, 1'b0);
    enable_from(base + 60, 1'b1);

    // No beat 16 cycles after a whole group, then later starts
    for (int gap = 1; gap <= 5; gap++) begin
      restart(base);
      stream(16 * 3);
      idle(gap);
      pattern_count = 0;
      stream(16 * 3);
    end

    // Long run through the sequence number wrap
    restart(base);
    stream(16 * 270);

    // Core reset in a slot, in a group and while idle
    for (int offset = 0; offset < 18; offset += 3) begin
      restart(base);
      stream(16 * 5);
      reset_at(base + 40 + offset, 2 + offset % 4);
    end

    // Random beats, faults, gaps, enables and resets
    restart(base);
    for (int step = 0; step < 6000; step++) begin
      int roll;
      roll = $urandom_range(0, 999);
      if (roll < 15) begin
        push($urandom_range(0, 1) == 1);
      end else if (roll < 20) begin
        idle($urandom_range(1, 6));
      end else if (roll < 24) begin
        enable_level = ~enable_level;
        stream(1);
      end else if (roll < 25) begin
        reset_level = 1'b1;
        stream($urandom_range(1, 4));
        reset_level = 1'b0;
      end else begin
        stream(1);
      end
    end
    enable_level = 1'b1;
    idle(40);
  endtask

  // MODEL
  task automatic build_expected();
    int  total;
    int  last_start;
    bit  last_whole;
    logic [7:0]  sequence_number;
    logic [63:0] tail [4];
    int  last_dropped_tag;

    total = stim_valid.size();
    exp_valid = new[total];
    exp_start = new[total];
    exp_end = new[total];
    exp_keep = new[total];
    exp_error = new[total];
    exp_busy = new[total];
    exp_tag = new[total];
    exp_data = new[total];
    captured = new[total];
    first = new[total];
    reset_next = new[total];

    for (int n = 0; n < total; n++) begin
      captured[n] = stim_reset[n] ? 1'b0 : stim_valid[n];
      first[n] = stim_reset[n] ? 1'b0 : (stim_valid[n] & ~(n > 0 ? captured[n - 1] : 1'b0));
      exp_tag[n] = 8'd0;
      exp_data[n] = 64'd0;
    end
    reset_next[total - 1] = total;
    for (int n = total - 1; n >= 0; n--) begin
      if (stim_reset[n]) begin
        reset_next[n] = n;
      end else if (n < total - 1) begin
        reset_next[n] = reset_next[n + 1];
      end
    end

    last_start = -1000;
    last_whole = 1'b0;
    sequence_number = 8'd0;
    last_dropped_tag = -1;
    for (int t = 0; t + 1 < total; t++) begin
      int  limit;
      int  fault;
      bit  whole;
      bit  overlap_ok;
      bit  enabled;

      if (stim_reset[t + 1]) begin
        last_start = -1000;
        last_whole = 1'b0;
        sequence_number = 8'd0;
        last_dropped_tag = -1;
        continue;
      end
      enabled = stim_enable[t + 1];
      exp_busy[t] = exp_busy[t] | enabled;

      if (!first[t] || t + 17 >= total) begin
        continue;
      end
      if (t - last_start < 16) begin
        cover_blocked_first++;
        continue;
      end
      if (!enabled) begin
        if (last_whole && t - last_start == 16) begin
          cover_disable_at_start++;
        end
        continue;
      end
      if (!stim_enable[t]) begin
        cover_enable_at_start++;
      end

      // Fate of the group, read ahead
      limit = reset_next[t + 1];
      fault = 16;
      for (int p = 1; p <= 14; p++) begin
        if (captured[t + p] != (p % 4 != 3)) begin
          fault = p;
          break;
        end
      end
      whole = (fault == 16);
      overlap_ok = last_whole && (t - last_start == 16);
      if (last_whole && t - last_start > 16) begin
        cover_late_after_whole++;
      end

      if (t + fault + 1 < limit && !whole) begin
        exp_error[t + fault + 1] = 1'b1;
        cover_drop[fault]++;
      end
      if (whole && captured[t + 15] && t + 16 < limit) begin
        exp_error[t + 16] = 1'b1;
        cover_extra++;
      end
      if (limit <= t + 16) begin
        cover_reset_in_slot++;
      end
      for (int n = t + 2; n <= t + 16; n++) begin
        if (!stim_enable[n] && !stim_reset[n]) begin
          cover_disable_in_slot++;
          break;
        end
      end

      for (int c = 0; c < 16; c++) begin
        int edge_index;
        edge_index = t + 1 + c;
        if (edge_index >= limit) begin
          break;
        end
        exp_valid[edge_index] = 1'b1;
        exp_start[edge_index] = (c == 0);
        exp_end[edge_index] = (c == 15);
        exp_keep[edge_index] = whole || c < fault;
        exp_tag[edge_index] = sequence_number;
        if (!whole && c >= fault) begin
          exp_data[edge_index] = 64'd0;
        end else if (c < 4) begin
          exp_data[edge_index] = overlap_ok ? tail[c] : 64'd0;
        end else begin
          exp_data[edge_index] = stim_data[t + (c - 4) + (c - 4) / 3];
        end
        exp_busy[edge_index] = 1'b1;
      end
      if (overlap_ok) begin
        cover_overlap++;
      end

      if (whole) begin
        for (int j = 0; j < 4; j++) begin
          tail[j] = stim_data[t + (8 + j) + (8 + j) / 3];
        end
        if (sequence_number == 8'd255) begin
          cover_wrap++;
        end
        if (int'(sequence_number) == last_dropped_tag) begin
          cover_reuse++;
        end
        sequence_number = sequence_number + 8'd1;
      end else begin
        last_dropped_tag = sequence_number;
      end
      last_start = t;
      last_whole = whole;
    end

  endtask

  // CHECKER
  int errors;
  int checks;
  int frames_whole;
  int frames_dropped;

  task automatic compare(string name, int n, logic [63:0] seen, logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH edge %0d %s seen %h expected %h", n, name, seen, wanted);
      end
    end
  endtask

  initial begin
    int total;
    build_stimulus();
    build_expected();
    total = stim_valid.size();
    $display("framer unit bench: %0d cycles", total);

    core_rst_n = 1'b0;
    conv_valid = 1'b0;
    conv_data = 64'd0;
    enable = 1'b0;

    for (int n = 0; n < total; n++) begin
      @(negedge clk);
      conv_valid = stim_valid[n];
      conv_data = stim_data[n];
      enable = stim_enable[n];
      core_rst_n = ~stim_reset[n];

      // busy of the cycle that ends at edge n, from the decision of cycle n - 1
      #1;
      if (n > 8 && !stim_reset[n]) begin
        compare("busy", n, busy, exp_busy[n - 1]);
      end

      @(posedge clk);
      #1;
      if (n > 8) begin
        compare("slot_valid", n, slot_valid, exp_valid[n]);
        compare("slot_start", n, slot_start, exp_start[n]);
        compare("slot_end", n, slot_end, exp_end[n]);
        compare("slot_keep", n, slot_keep, exp_keep[n]);
        compare("cadence_error", n, cadence_error, exp_error[n]);
        // The data register has no reset, so the edge that applies the reset may load anything.
        if (!stim_reset[n]) begin
          compare("slot_data", n, slot_data, exp_data[n]);
        end
        if (exp_valid[n]) begin
          compare("slot_tag", n, slot_tag, exp_tag[n]);
        end
      end

      // Last slot cycle of a whole frame is at edge 2 after its last beat
      if (slot_end && slot_keep) begin
        int beats;
        frames_whole++;
        beats = 0;
        for (int k = n - 16; k <= n - 2; k++) begin
          beats += captured[k];
        end
        checks++;
        if (!captured[n - 2] || !first[n - 16] || beats != 12) begin
          errors++;
          $display("MISMATCH edge %0d: frame end is not two edges after its twelfth beat", n);
        end
      end
      if (slot_end && !slot_keep) begin
        frames_dropped++;
      end
    end

    $display("frames whole %0d dropped %0d, overlaps %0d, wraps %0d, reuses %0d", frames_whole,
             frames_dropped, cover_overlap, cover_wrap, cover_reuse);
    for (int p = 1; p <= 14; p++) begin
      if (cover_drop[p] == 0) begin
        errors++;
        $display("COVER no dropped group at position %0d", p);
      end
    end
    if (cover_extra == 0 || cover_overlap == 0 || cover_late_after_whole == 0 ||
        cover_disable_at_start == 0 || cover_enable_at_start == 0 || cover_disable_in_slot == 0 ||
        cover_wrap == 0 || cover_reuse == 0 || cover_reset_in_slot == 0 || cover_blocked_first == 0) begin
      errors++;
      $display("COVER extra %0d overlap %0d late %0d disable %0d enable %0d disable_in_slot %0d wrap %0d reuse %0d reset %0d blocked %0d",
               cover_extra, cover_overlap, cover_late_after_whole, cover_disable_at_start,
               cover_enable_at_start, cover_disable_in_slot, cover_wrap, cover_reuse,
               cover_reset_in_slot, cover_blocked_first);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "framer unit bench failed");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "watchdog");
  end

endmodule
