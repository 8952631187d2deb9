// Unit testbench of the router and the four subcarrier banks behind a synthetic FFT output.
`timescale 1ns/1ps

module bank_tb;

  localparam int HISTORY = 64;

  // CLOCK AND RESET
  logic clk;
  logic core_rst_n;
  logic scan_en;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // DUT SIGNALS
  logic         look_start;
  logic         out_valid;
  logic         out_start;
  logic         out_end;
  logic [7:0]   out_tag;
  logic         out_keep;
  logic [111:0] out_data;
  logic         map_wr_req;
  logic [5:0]   map_wr_index;
  logic [6:0]   map_wr_data;
  logic         map_wr_done;
  logic [5:0]   map_rd_index;
  logic [6:0]   map_rd_data;
  logic         bc_valid;
  logic         bc_start;
  logic         bc_end;
  logic [7:0]   bc_tag;
  logic [111:0] bc_data;
  logic [95:0]  bc_select;
  logic         done_valid;
  logic [7:0]   done_tag;
  logic         busy;
  logic [3:0]   stream_enable;
  logic [4:0]   offset [4];
  logic [3:0]   sub_ready;
  logic [3:0]   sub_valid;
  logic [55:0]  sub_data [4];
  logic [7:0]   sub_tag [4];
  logic [3:0]   sub_last;
  logic [3:0]   conflict;
  logic [3:0]   overflow;

  // DUT
  fdi_router u_router (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .look_start   (look_start),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_end      (out_end),
    .out_tag      (out_tag),
    .out_keep     (out_keep),
    .out_data     (out_data),
    .map_wr_req   (map_wr_req),
    .map_wr_index (map_wr_index),
    .map_wr_data  (map_wr_data),
    .map_wr_done  (map_wr_done),
    .map_rd_index (map_rd_index),
    .map_rd_data  (map_rd_data),
    .bc_valid     (bc_valid),
    .bc_start     (bc_start),
    .bc_end       (bc_end),
    .bc_tag       (bc_tag),
    .bc_data      (bc_data),
    .bc_select    (bc_select),
    .done_valid   (done_valid),
    .done_tag     (done_tag),
    .busy         (busy)
  );

  logic       probe_issue [4];
  logic [7:0] probe_candidate [4];
  logic [2:0] probe_word [4];
  logic [2:0] probe_credits [4];

  for (genvar s = 0; s < 4; s++) begin : bank
    fdi_bank u_bank (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .bc_start      (bc_start),
      .bc_tag        (bc_tag),
      .bc_data       (bc_data),
      .bc_select     (bc_select[24*s +: 24]),
      .done_valid    (done_valid),
      .done_tag      (done_tag),
      .stream_enable (stream_enable[s]),
      .offset        (offset[s]),
      .sub_ready     (sub_ready[s]),
      .sub_valid     (sub_valid[s]),
      .sub_data      (sub_data[s]),
      .sub_tag       (sub_tag[s]),
      .sub_last      (sub_last[s]),
      .conflict      (conflict[s]),
      .overflow      (overflow[s])
    );

    // The read controller's issue decisions are compared cycle by cycle
    assign probe_issue[s] = u_bank.issue;
    assign probe_candidate[s] = u_bank.candidate;
    assign probe_word[s] = u_bank.issue_word;
    assign probe_credits[s] = u_bank.credits;
  end

  // RESULTS
  int checks;
  int failures;
  int cycle;
  int reset_cycle;
  int whole_frames;

  task automatic fail(input string message);
    failures++;
    if (failures <= 30) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      fail(message);
    end
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // VECTORS FROM THE MODEL
  logic [8:0]  model_maps [512];
  logic [27:0] model_bins [32768];
  logic [55:0] model_words [1024];
  logic        model_conflict [32];

  // NATIVE ORDER
  function automatic int native_bin(input int t, input int lane);
    int reversed;
    reversed = ((t & 1) << 3) | ((t & 2) << 1) | ((t & 4) >> 1) | ((t & 8) >> 3);
    return reversed + 16 * lane;
  endfunction

  // MAP MODEL
  logic [6:0] map_model [64];

  // FRAMES IN FLIGHT
  localparam int FRAMES = 8;

  logic        frame_keep [FRAMES];
  logic [7:0]  frame_tag [FRAMES];
  logic [27:0] frame_bins [FRAMES][64];
  logic [6:0]  frame_map [FRAMES][64];
  logic [55:0] frame_words [FRAMES][4][8];
  logic        frame_conflict [FRAMES][16][4];
  int          frame_model_index [FRAMES];

  // Buffer contents of every whole frame, by number
  logic [55:0] content [256][4][8];
  logic        content_valid [256];
  int          end_cycle [256];

  // Positions of one frame after the collision rules, in native order
  task automatic route_frame(input int f);
    logic [27:0] value [4][16];
    logic        written [4][16];
    logic        half_taken [2];
    int          lanes_word;
    logic        first;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 16; p++) begin
        written[s][p] = 1'b0;
        value[s][p] = '0;
      end
    end
    for (int t = 0; t < 16; t++) begin
      for (int s = 0; s < 4; s++) begin
        frame_conflict[f][t][s] = 1'b0;
      end
      for (int sram = 0; sram < 8; sram++) begin
        first = 1'b1;
        lanes_word = 0;
        half_taken[0] = 1'b0;
        half_taken[1] = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          logic [6:0] entry;
          int k;
          k = native_bin(t, lane);
          entry = frame_map[f][k];
          if (entry[6] && {entry[5:4], entry[1]} == 3'(sram)) begin
            if (first) begin
              lanes_word = int'(entry[3:2]);
              first = 1'b0;
            end
            if (int'(entry[3:2]) != lanes_word) begin
              frame_conflict[f][t][sram / 2] = 1'b1;
            end else if (!half_taken[entry[0]]) begin
              half_taken[entry[0]] = 1'b1;
              written[sram / 2][entry[3:0]] = 1'b1;
              value[sram / 2][entry[3:0]] = frame_bins[f][k];
            end
          end
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 8; w++) begin
        frame_words[f][s][w] = {value[s][2*w+1], value[s][2*w]};
      end
    end
  endtask

  // STIMULUS SETTINGS
  int  gap_limit;
  int  cancel_percent;
  bit  frames_paused;
  bit  directed_bins;
  int  directed_map;
  int  directed_group;
  int  map_mode;
  int  ready_mode [4];
  int  stall_left [4];
  bit  in_reset;
  int  latency_min;
  int  latency_max;
  int  latency_count;

  // FRAME GENERATOR
  int          next_start;
  int          pending;
  int          active;
  int          frame_cycle;
  int          frame_count;
  logic [7:0]  sequence_number;

  task automatic create_frame(input int f);
    logic keep;
    keep = random_below(100) >= cancel_percent;
    if (directed_bins) begin
      keep = 1'b1;
    end
    frame_keep[f] = keep;
    frame_tag[f] = sequence_number;
    frame_model_index[f] = directed_bins ? directed_map * 4 + directed_group : -1;
    for (int k = 0; k < 64; k++) begin
      if (directed_bins) begin
        frame_bins[f][k] = model_bins[directed_group * 64 + k];
      end else begin
        frame_bins[f][k] = next_random();
      end
    end
    if (keep) begin
      sequence_number = sequence_number + 8'd1;
    end
    if (directed_bins) begin
      directed_group = (directed_group + 1) % 4;
    end
  endtask

  task automatic drive_frames();
    int following;
    following = cycle + 1;
    look_start <= 1'b0;
    out_start <= 1'b0;
    out_end <= 1'b0;
    if (next_start == following + 1) begin
      pending = frame_count % FRAMES;
      frame_count++;
      create_frame(pending);
      look_start <= 1'b1;
    end
    if (next_start == following) begin
      active = pending;
      frame_cycle = 0;
      out_start <= 1'b1;
      if (frames_paused) begin
        next_start = -100;
      end else begin
        next_start = following + 16 + (gap_limit > 0 ? random_below(gap_limit + 1) : 0);
      end
    end else if (active >= 0 && frame_cycle < 15) begin
      frame_cycle++;
    end else begin
      active = -1;
    end
    if (next_start < 0 && !frames_paused && active < 0) begin
      next_start = following + 3;
    end
    if (active >= 0) begin
      out_valid <= 1'b1;
      out_end <= frame_cycle == 15;
      out_tag <= frame_start_tag(active, frame_cycle);
      out_keep <= frame_cycle == 0 ? frame_keep[active] : random_below(2) == 1;
      for (int lane = 0; lane < 4; lane++) begin
        out_data[28*lane +: 28] <= frame_bins[active][native_bin(frame_cycle, lane)];
      end
    end else begin
      out_valid <= 1'b0;
      out_tag <= 8'(next_random());
      out_keep <= 1'b0;
      out_data <= {next_random(), next_random(), next_random(), next_random()};
    end
  endtask

  // out_tag and out_keep only count with out_start
  function automatic logic [7:0] frame_start_tag(input int f, input int t);
    return t == 0 ? frame_tag[f] : 8'(next_random());
  endfunction

  // MAP WRITE AGENT
  int         map_wait;
  int         load_index;
  logic [6:0] load_map [64];
  bit         request_done;

  task automatic drive_map();
    if (map_wr_req) begin
      if (map_wr_done) begin
        map_wr_req <= 1'b0;
        map_wait = map_mode == 2 ? 0 : random_below(6);
      end
      return;
    end
    if (map_wait > 0) begin
      map_wait--;
      return;
    end
    if (map_mode == 1) begin
      map_wr_req <= 1'b1;
      map_wr_index <= 6'(random_below(64));
      map_wr_data <= random_entry();
    end else if (map_mode == 2 && load_index < 64) begin
      map_wr_req <= 1'b1;
      map_wr_index <= 6'(load_index);
      map_wr_data <= load_map[load_index];
      load_index++;
    end
  endtask

  function automatic logic [6:0] random_entry();
    logic [6:0] entry;
    entry = 7'(next_random());
    entry[6] = random_below(100) < 85;
    return entry;
  endfunction

  // READ CONTROLLER MODEL
  bit         model_running [4];
  bit         model_in_frame [4];
  logic [7:0] model_frame [4];
  int         model_word [4];
  logic [7:0] model_newest [4];
  logic [4:0] offset_seen [4];
  bit         overflow_expected [4];
  bit         issued_at_done [4];

  // Words issued and not yet at the port
  logic [55:0] queue_data [4][16];
  logic [7:0]  queue_tag [4][16];
  logic        queue_last [4][16];
  logic        queue_timed [4][16];
  int          queue_head [4];
  int          queue_tail [4];

  task automatic model_stream(input int s);
    logic [7:0] newest_now;
    logic [7:0] candidate;
    bit         candidate_valid;
    logic [7:0] age;
    bit         lost;
    bit         was_in_frame;
    bit         credit;
    bit         issue;
    int         word;
    logic [7:0] tag;
    newest_now = done_valid ? done_tag : model_newest[s];
    candidate = model_running[s] ? model_frame[s] : done_tag;
    candidate_valid = model_running[s] || (stream_enable[s] && done_valid);
    age = newest_now - candidate;
    lost = model_running[s] && bc_start && bc_tag == model_frame[s] + 8'd32;
    was_in_frame = model_in_frame[s];
    credit = probe_credits[s] < 3'd5;
    issue = 1'b0;
    word = 0;
    tag = candidate;
    check(probe_credits[s] <= 3'd5, $sformatf("stream %0d credits %0d", s, probe_credits[s]));
    if (lost) begin
      model_in_frame[s] = 1'b0;
      model_frame[s] = model_frame[s] + 8'd1;
      if (!was_in_frame && !stream_enable[s]) begin
        model_running[s] = 1'b0;
      end
    end else if (model_in_frame[s]) begin
      if (credit) begin
        issue = 1'b1;
        word = model_word[s];
        tag = model_frame[s];
        model_word[s]++;
        if (word == 7) begin
          model_in_frame[s] = 1'b0;
          model_frame[s] = model_frame[s] + 8'd1;
        end
      end
    end else if (candidate_valid && stream_enable[s] && !age[7] && age >= 8'(offset_seen[s]) && credit) begin
      issue = 1'b1;
      word = 0;
      model_running[s] = 1'b1;
      model_in_frame[s] = 1'b1;
      model_frame[s] = candidate;
      model_word[s] = 1;
      issued_at_done[s] = done_valid && done_tag == candidate;
    end else if (!model_running[s] && stream_enable[s] && done_valid) begin
      model_running[s] = 1'b1;
      model_frame[s] = done_tag;
    end else if (model_running[s] && !stream_enable[s]) begin
      model_running[s] = 1'b0;
    end
    model_newest[s] = newest_now;
    check(overflow[s] == overflow_expected[s], $sformatf("stream %0d overflow %b", s, overflow[s]));
    overflow_expected[s] = lost;
    check(probe_issue[s] == issue, $sformatf("stream %0d issue %b, expected %b", s, probe_issue[s], issue));
    if (issue && probe_issue[s]) begin
      check(probe_candidate[s] == tag && int'(probe_word[s]) == word,
            $sformatf("stream %0d issued frame %0d word %0d, expected %0d word %0d", s, probe_candidate[s], probe_word[s], tag, word));
    end
    if (issue) begin
      int slot;
      check(content_valid[tag], $sformatf("stream %0d read frame %0d before it was complete", s, tag));
      slot = queue_tail[s] % 16;
      queue_data[s][slot] = content[tag][s][word];
      queue_tag[s][slot] = tag;
      queue_last[s][slot] = word == 7;
      queue_timed[s][slot] = word == 0 && issued_at_done[s] && offset_seen[s] == 5'd0 && probe_credits[s] == 3'd0;
      queue_tail[s]++;
    end
    offset_seen[s] = offset[s];
  endtask

  // STREAM PORT CHECK
  logic        held_valid [4];
  logic [55:0] held_data [4];
  logic [7:0]  held_tag [4];
  logic        held_last [4];
  int          words_out [4];
  int          frames_out [4];
  int          overflows [4];
  int          ready_run [4];
  int          present_since [4];

  task automatic check_port(input int s);
    int slot;
    if (held_valid[s]) begin
      check(sub_valid[s] && sub_data[s] == held_data[s] && sub_tag[s] == held_tag[s] && sub_last[s] == held_last[s],
            $sformatf("stream %0d dropped or changed a word that was not taken", s));
    end
    if (ready_run[s] >= 3) begin
      check(probe_credits[s] < 3'd5, $sformatf("stream %0d out of credits with ready high", s));
    end
    ready_run[s] = sub_ready[s] ? ready_run[s] + 1 : 0;
    if (sub_valid[s] && !held_valid[s]) begin
      present_since[s] = cycle;
    end
    held_valid[s] = sub_valid[s] & ~sub_ready[s];
    held_data[s] = sub_data[s];
    held_tag[s] = sub_tag[s];
    held_last[s] = sub_last[s];
    if (overflow[s]) begin
      overflows[s]++;
    end
    if (!(sub_valid[s] && sub_ready[s])) begin
      return;
    end
    if (queue_head[s] == queue_tail[s]) begin
      fail($sformatf("stream %0d presented a word that was never read", s));
      return;
    end
    slot = queue_head[s] % 16;
    queue_head[s]++;
    words_out[s]++;
    check(sub_tag[s] == queue_tag[s][slot], $sformatf("stream %0d tag %0d, expected %0d", s, sub_tag[s], queue_tag[s][slot]));
    check(sub_last[s] == queue_last[s][slot], $sformatf("stream %0d last %b on frame %0d", s, sub_last[s], sub_tag[s]));
    check(sub_data[s] == queue_data[s][slot],
          $sformatf("stream %0d frame %0d data %h, expected %h", s, sub_tag[s], sub_data[s], queue_data[s][slot]));
    if (sub_last[s]) begin
      frames_out[s]++;
    end
    if (queue_timed[s][slot]) begin
      int latency;
      latency = present_since[s] - end_cycle[sub_tag[s]];
      latency_min = latency < latency_min ? latency : latency_min;
      latency_max = latency > latency_max ? latency : latency_max;
      latency_count++;
    end
  endtask

  // BROADCAST CHECK
  bit          bc_expected;
  logic        expected_valid;
  logic        expected_start;
  logic        expected_end;
  logic [7:0]  expected_tag;
  logic [111:0] expected_data;
  logic [3:0]  expected_hit;
  logic [6:0]  expected_entry [4];
  logic        expected_done;
  logic [7:0]  expected_done_tag;
  logic [3:0]  expected_conflict;
  int          bc_frame;
  int          bc_cycle;

  task automatic check_broadcast();
    check(bc_valid == expected_valid && bc_start == expected_start && bc_end == expected_end,
          $sformatf("broadcast valid %b start %b end %b", bc_valid, bc_start, bc_end));
    // Port 2s + k writes SRAM k of subcarrier s, and only lanes that ask for it win a half
    for (int port = 0; port < 8; port++) begin
      logic [3:0]  requested;
      logic [11:0] select;
      select = bc_select[12*port +: 12];
      for (int lane = 0; lane < 4; lane++) begin
        requested[lane] = expected_hit[lane] && expected_entry[lane][5:4] == port / 2 && expected_entry[lane][1] == port % 2;
      end
      check(select[10] == |requested, $sformatf("port %0d write %b, requested lanes %b", port, select[10], requested));
      if (select[10]) begin
        check((select[7:0] & ~{requested, requested}) == '0 && select[7:0] != '0,
              $sformatf("port %0d winners %b, requested lanes %b", port, select[7:0], requested));
      end
    end
    if (expected_valid) begin
      check(bc_tag == expected_tag, $sformatf("broadcast tag %0d, expected %0d", bc_tag, expected_tag));
      check(bc_data == expected_data, "broadcast data");
    end
    check(done_valid == expected_done, $sformatf("done_valid %b", done_valid));
    if (expected_done) begin
      check(done_tag == expected_done_tag, $sformatf("done_tag %0d, expected %0d", done_tag, expected_done_tag));
    end
    check(conflict == expected_conflict, $sformatf("conflict %b, expected %b", conflict, expected_conflict));
    check(!done_valid || busy, "busy low with a frame in the router");

    // Next cycle's conflict and done follow this cycle's broadcast
    expected_done = expected_end;
    expected_done_tag = expected_tag;
    expected_conflict = '0;
    if (expected_valid) begin
      for (int s = 0; s < 4; s++) begin
        expected_conflict[s] = frame_conflict[bc_frame][bc_cycle][s];
      end
    end
    if (expected_end) begin
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 8; w++) begin
          content[expected_tag][s][w] = frame_words[bc_frame][s][w];
        end
      end
    end

    // Next cycle's broadcast follows this cycle's FFT output
    bc_frame = active < 0 ? 0 : active;
    bc_cycle = frame_cycle;
    expected_valid = out_valid && frame_keep[bc_frame];
    expected_start = expected_valid && out_start;
    expected_end = expected_valid && out_end;
    expected_tag = frame_tag[bc_frame];
    expected_data = out_data;
    for (int lane = 0; lane < 4; lane++) begin
      expected_entry[lane] = frame_map[bc_frame][native_bin(bc_cycle, lane)];
      expected_hit[lane] = expected_valid && expected_entry[lane][6];
    end
    if (expected_end) begin
      end_cycle[expected_tag] = cycle;
    end
  endtask

  // MAIN LOOP
  always @(posedge clk) begin
    cycle++;
    if (in_reset) begin
      if (!core_rst_n && cycle > reset_cycle + 1) begin
        check(sub_valid == 4'b0000 && overflow == 4'b0000 && conflict == 4'b0000, "stream active in reset");
        check(!bc_valid && !done_valid && !map_wr_done, "router active in reset");
      end
      drive_idle();
    end else begin
      // Map writes land before the lookup that follows them
      if (map_wr_done) begin
        check(map_wr_req && !request_done, "map_wr_done without a request");
        request_done = 1'b1;
        map_model[map_wr_index] = map_wr_data;
      end
      if (!map_wr_req) begin
        request_done = 1'b0;
      end
      check(map_rd_data == map_model[map_rd_index], $sformatf("map read %0d", map_rd_index));
      if (look_start) begin
        for (int k = 0; k < 64; k++) begin
          frame_map[pending][k] = map_model[k];
        end
        route_frame(pending);
        check_model_vectors(pending);
      end

      check_broadcast();
      if (done_valid) begin
        content_valid[done_tag] = 1'b1;
        whole_frames++;
      end
      for (int s = 0; s < 4; s++) begin
        model_stream(s);
        check_port(s);
      end

      drive_frames();
      drive_map();
      drive_ready();
      map_rd_index <= 6'(random_below(64));
    end
  end

  // Frames made of model bins under a model map match the model's words
  task automatic check_model_vectors(input int f);
    logic any_conflict;
    int index;
    index = frame_model_index[f];
    if (index < 0) begin
      return;
    end
    any_conflict = 1'b0;
    for (int t = 0; t < 16; t++) begin
      for (int s = 0; s < 4; s++) begin
        any_conflict = any_conflict | frame_conflict[f][t][s];
      end
    end
    check(any_conflict == model_conflict[index], $sformatf("model map %0d group %0d conflict", index / 4, index % 4));
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 8; w++) begin
        check(frame_words[f][s][w] == model_words[(index * 4 + s) * 8 + w],
              $sformatf("model map %0d group %0d subcarrier %0d word %0d", index / 4, index % 4, s, w));
      end
    end
  endtask

  // READY PATTERNS
  task automatic drive_ready();
    for (int s = 0; s < 4; s++) begin
      case (ready_mode[s])
        0: sub_ready[s] <= 1'b1;
        1: sub_ready[s] <= random_below(2) == 1;
        2: begin
          if (stall_left[s] > 0) begin
            stall_left[s]--;
            sub_ready[s] <= 1'b0;
          end else begin
            sub_ready[s] <= 1'b1;
            if (random_below(200) == 0) begin
              stall_left[s] = 10 + random_below(600);
            end
          end
        end
        default: sub_ready[s] <= 1'b0;
      endcase
    end
  endtask

  task automatic drive_idle();
    look_start <= 1'b0;
    out_valid <= 1'b0;
    out_start <= 1'b0;
    out_end <= 1'b0;
    map_wr_req <= 1'b0;
    active = -1;
    next_start = -100;
  endtask

  // STATE AFTER RESET
  task automatic clear_model();
    for (int k = 0; k < 64; k++) begin
      map_model[k] = '0;
    end
    for (int n = 0; n < 256; n++) begin
      content_valid[n] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      model_running[s] = 1'b0;
      model_in_frame[s] = 1'b0;
      overflow_expected[s] = 1'b0;
      offset_seen[s] = '0;
      queue_head[s] = 0;
      queue_tail[s] = 0;
      held_valid[s] = 1'b0;
      ready_run[s] = 0;
    end
    expected_valid = 1'b0;
    expected_start = 1'b0;
    expected_end = 1'b0;
    expected_hit = '0;
    expected_done = 1'b0;
    expected_conflict = '0;
    sequence_number = '0;
    request_done = 1'b0;
    map_wait = 0;
  endtask

  task automatic apply_reset(input int length, input bit resume);
    @(negedge clk);
    in_reset = 1'b1;
    reset_cycle = cycle;
    core_rst_n = 1'b0;
    stream_enable = '0;
    for (int s = 0; s < 4; s++) begin
      offset[s] = '0;
    end
    repeat (length) @(negedge clk);
    clear_model();
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    frames_paused = !resume;

    // A resumed run writes the map, enables the streams and starts a frame
    // in the first cycle after the reset
    if (resume) begin
      load_index = 0;
      map_mode = 2;
      stream_enable = 4'b1111;
      next_start = cycle + 3;
    end
  endtask

  // SEQUENCES
  logic [6:0] entries [64];

  task automatic load_whole_map();
    frames_paused = 1'b1;
    wait_frames_idle();
    for (int k = 0; k < 64; k++) begin
      load_map[k] = entries[k];
    end
    load_index = 0;
    map_mode = 2;
    while (load_index < 64 || map_wr_req) begin
      @(negedge clk);
    end
    map_mode = 0;
  endtask

  task automatic wait_frames_idle();
    while (active >= 0 || next_start >= 0) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic run_frames(input int count);
    int target;
    target = frame_count + count;
    frames_paused = 1'b0;
    while (frame_count < target) begin
      @(negedge clk);
    end
  endtask

  task automatic set_streams(input logic [3:0] enables, input int offset_value);
    @(negedge clk);
    stream_enable = enables;
    for (int s = 0; s < 4; s++) begin
      offset[s] = 5'(offset_value);
    end
  endtask

  int seed;
  int stall_frames;
  int stall_overflows;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ 32'(seed * 7919);
    $readmemh("tests/cases/maps.hex", model_maps);
    $readmemh("tests/cases/random_bins.hex", model_bins);
    $readmemh("tests/cases/map_words.hex", model_words);
    $readmemh("tests/cases/map_conflict.hex", model_conflict);
    if (^model_words[1023] === 1'bx || ^model_maps[511] === 1'bx) begin
      $fatal(1, "BENCH FAIL: model vectors missing");
    end
    in_reset = 1'b1;
    whole_frames = 0;
    checks = 0;
    failures = 0;
    cycle = 0;
    latency_min = 1000;
    latency_max = -1;
    latency_count = 0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    stream_enable = '0;
    sub_ready = '0;
    gap_limit = 0;
    cancel_percent = 0;
    frames_paused = 1'b1;
    directed_bins = 1'b0;
    directed_group = 0;
    frame_count = 0;
    active = -1;
    pending = 0;
    next_start = -100;
    map_mode = 0;
    map_wr_req = 1'b0;
    map_wr_index = '0;
    map_wr_data = '0;
    map_rd_index = '0;
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = 0;
      stall_left[s] = 0;
      words_out[s] = 0;
      frames_out[s] = 0;
      overflows[s] = 0;
    end
    for (int f = 0; f < FRAMES; f++) begin
      frame_keep[f] = 1'b0;
      frame_tag[f] = '0;
    end
    apply_reset(40, 1'b0);

    // Model maps on model bins, two passes so that every slot is reused
    // under another map
    set_streams(4'b1111, 0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < 8; m++) begin
        directed_map = (m + pass) % 8;
        for (int k = 0; k < 64; k++) begin
          entries[k] = {model_maps[64 * directed_map + k][8], model_maps[64 * directed_map + k][5:0]};
        end
        load_whole_map();
        directed_bins = 1'b1;
        directed_group = 0;
        run_frames(4);
        frames_paused = 1'b1;
        wait_frames_idle();
        directed_bins = 1'b0;
        repeat (40) @(negedge clk);
      end
    end
    $display("directed model maps done, cycle %0d", cycle);

    // Contiguous map, back to back, offsets 0 and 30
    for (int k = 0; k < 64; k++) begin
      entries[k] = {1'b1, 2'(k / 16), 4'(k % 16)};
    end
    load_whole_map();
    gap_limit = 0;
    set_streams(4'b1111, 0);
    offset[2] = 5'd30;
    offset[3] = 5'd30;
    run_frames(80);
    $display("contiguous offsets 0 and 30 done, cycle %0d", cycle);

    // Random maps written during traffic, gaps, cancelled frames, random ready
    gap_limit = 6;
    cancel_percent = 15;
    map_mode = 1;
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = 1;
    end
    run_frames(200);

    // Offsets raised and lowered, streams enabled and disabled in mid-traffic
    for (int step = 0; step < 60; step++) begin
      repeat (random_below(60)) @(negedge clk);
      for (int s = 0; s < 4; s++) begin
        case (random_below(6))
          0: offset[s] = 5'd0;
          1: offset[s] = 5'd30;
          2: offset[s] = 5'(random_below(31));
          3: stream_enable[s] = ~stream_enable[s];
          4: ready_mode[s] = random_below(3);
          default: ;
        endcase
      end
    end
    $display("random maps and controls done, cycle %0d", cycle);

    // Long stalls: stream 0 for more than 256 frames at offset 5,
    // stream 1 at offset 30 with random ready, stream 2 with long random stalls
    stream_enable = 4'b1111;
    gap_limit = 0;
    cancel_percent = 5;
    offset[0] = 5'd5;
    offset[1] = 5'd30;
    offset[2] = 5'd0;
    offset[3] = 5'd12;
    ready_mode[0] = 3;
    ready_mode[1] = 1;
    ready_mode[2] = 2;
    ready_mode[3] = 0;
    stall_frames = whole_frames;
    stall_overflows = overflows[0];
    run_frames(320);
    stall_frames = whole_frames - stall_frames;
    ready_mode[0] = 0;
    run_frames(60);
    $display("stalls done, cycle %0d, overflows %0d %0d %0d %0d", cycle, overflows[0], overflows[1], overflows[2], overflows[3]);

    // Every frame but the last 31 of a stall of more than 256 frames is lost
    check(stall_frames > 256 && overflows[0] - stall_overflows >= stall_frames - 32,
          $sformatf("stream 0 lost %0d of %0d frames", overflows[0] - stall_overflows, stall_frames));

    // Core reset in mid-traffic, with the map loaded while frames run
    // from the first cycle after it, then a partial map after a full one
    for (int k = 0; k < 64; k++) begin
      entries[k] = {1'b1, 2'(k / 16), 4'(k % 16)};
      load_map[k] = entries[k];
    end
    map_mode = 0;
    gap_limit = 0;
    cancel_percent = 0;
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = 0;
    end
    apply_reset(40, 1'b1);
    check(map_rd_data == '0, "map not cleared by the reset");
    while (load_index < 64 || map_wr_req) begin
      @(negedge clk);
    end
    map_mode = 0;
    gap_limit = 2;
    run_frames(40);
    for (int k = 0; k < 64; k++) begin
      entries[k] = {(k % 16) < 12, 2'(k / 16), 4'(k % 16)};
    end
    load_whole_map();
    run_frames(40);

    // Drain with every stream open
    map_mode = 1;
    cancel_percent = 10;
    gap_limit = 3;
    for (int s = 0; s < 4; s++) begin
      ready_mode[s] = 1;
    end
    run_frames(100);
    frames_paused = 1'b1;
    wait_frames_idle();
    repeat (200) @(negedge clk);

    for (int s = 0; s < 4; s++) begin
      check(queue_head[s] == queue_tail[s], $sformatf("stream %0d kept words", s));
      $display("stream %0d: %0d words, %0d frames, %0d overflows", s, words_out[s], frames_out[s], overflows[s]);
    end
    check(latency_count > 100 && latency_min == 6 && latency_max == 6,
          $sformatf("latency from the FFT output register %0d to %0d over %0d frames", latency_min, latency_max, latency_count));
    $display("FIGURE router_to_port_cycles %0d", latency_max);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
