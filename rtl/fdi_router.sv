// Bin map, lookup one cycle ahead of the FFT output, lane broadcast and write port selects.
module fdi_router (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // FFT output register
  input  logic         look_start,
  input  logic         out_valid,
  input  logic         out_start,
  input  logic         out_end,
  input  logic [7:0]   out_tag,
  input  logic         out_keep,
  input  logic [111:0] out_data,

  // Map port
  input  logic         map_wr_req,
  input  logic [5:0]   map_wr_index,
  input  logic [6:0]   map_wr_data,
  output logic         map_wr_done,
  input  logic [5:0]   map_rd_index,
  output logic [6:0]   map_rd_data,

  // Lane broadcast
  output logic         bc_valid,
  output logic         bc_start,
  output logic         bc_end,
  output logic [7:0]   bc_tag,
  output logic [111:0] bc_data,
  output logic [95:0]  bc_select,     // 12 bits a write port, see PORT SELECTS

  output logic         done_valid,
  output logic [7:0]   done_tag,
  output logic         busy
);

  // PIPELINE CLOCK
  logic pipe_enable;
  logic pipe_clock;
  logic lookup_idle;

  assign busy = ~lookup_idle | bc_valid | done_valid;
  assign pipe_enable = look_start | out_valid | busy | ~core_rst_n;

  fdi_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  // MAP WRITE
  logic write_window;
  logic write_taken;
  logic write_apply;
  logic lookup_last;

  // The last lookup of a frame reads the map before the edge that writes it
  assign write_window = (lookup_idle & ~look_start) | lookup_last;
  assign write_apply = map_wr_req & ~write_taken & write_window;

  // One write per request, which must fall before the next is taken
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_taken <= 1'b0;
      map_wr_done <= 1'b0;
    end else begin
      write_taken <= map_wr_req & (write_taken | write_window);
      map_wr_done <= write_apply;
    end
  end

  // MAP
  logic [6:0] map_entry [64];

  for (genvar group = 0; group < 8; group++) begin : map_group
    logic group_enable;
    logic group_clock;

    assign group_enable = (write_apply & (map_wr_index[5:3] == 3'(group))) | ~core_rst_n;

    fdi_clock_gate u_gate (
      .clk     (clk),
      .enable  (group_enable),
      .scan_en (scan_en),
      .gclk    (group_clock)
    );

    for (genvar member = 0; member < 8; member++) begin : entry
      logic [6:0] stored;

      always_ff @(posedge group_clock) begin
        if (!core_rst_n) begin
          stored <= '0;
        end else if (write_apply && map_wr_index == 6'(8*group+member)) begin
          stored <= map_wr_data;
        end
      end

      assign map_entry[8*group+member] = stored;
    end
  end

  assign map_rd_data = map_entry[map_rd_index];

  // LOOKUP
  // Each lane keeps its own phase ring, and a lookup register for each
  // subcarrier, so that no register drives more than a few gates. The
  // register already holds the lane's request to the two SRAMs of its
  // subcarrier, which takes the subcarrier compare out of the broadcast stage.
  logic [1:0]  lane_request [4][4];   // [lane][subcarrier], one bit per SRAM
  logic [1:0]  lane_word [4][4];
  logic        lane_half [4][4];
  logic [15:0] lane_phase [4];

  for (genvar lane = 0; lane < 4; lane++) begin : lookup_lane
    (* keep *) logic [15:0] phase;
    logic [6:0] selected;

    // The ring rests on cycle 0 and leaves it on look_start
    always_ff @(posedge pipe_clock) begin
      if (!core_rst_n) begin
        phase <= 16'h0001;
      end else begin
        phase[0] <= (phase[0] & ~look_start) | phase[15];
        phase[1] <= phase[0] & look_start;
        phase[15:2] <= phase[14:1];
      end
    end

    // Cycle t carries bin bitrev4(t) + 16 * lane
    always_comb begin
      selected = '0;
      for (int cycle = 0; cycle < 16; cycle++) begin
        selected = selected | ({7{phase[cycle]}} & map_entry[16*lane + {cycle[0], cycle[1], cycle[2], cycle[3]}]);
      end
    end

    for (genvar sub = 0; sub < 4; sub++) begin : target
      (* keep *) logic [1:0] request;
      (* keep *) logic [1:0] word;
      (* keep *) logic       half;

      always_ff @(posedge pipe_clock) begin
        request[0] <= selected[6] & (selected[5:4] == 2'(sub)) & ~selected[1];
        request[1] <= selected[6] & (selected[5:4] == 2'(sub)) & selected[1];
        word <= selected[3:2];
        half <= selected[0];
      end

      assign lane_request[lane][sub] = request;
      assign lane_word[lane][sub] = word;
      assign lane_half[lane][sub] = half;
    end

    assign lane_phase[lane] = phase;
  end

  assign lookup_idle = lane_phase[0][0];
  assign lookup_last = lane_phase[0][15];

  // BROADCAST REGISTER
  logic       frame_keep;
  logic [7:0] frame_tag;
  logic       keep_register;
  logic       broadcast;

  assign frame_keep = out_start ? out_keep : keep_register;
  // bc_tag holds the frame's number between starts
  assign frame_tag = out_start ? out_tag : bc_tag;
  assign broadcast = out_valid & frame_keep;

  always_ff @(posedge pipe_clock) begin
    if (!core_rst_n) begin
      keep_register <= 1'b0;
      bc_valid <= 1'b0;
      bc_start <= 1'b0;
      bc_end <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      keep_register <= frame_keep;
      bc_valid <= broadcast;
      bc_start <= broadcast & out_start;
      bc_end <= broadcast & out_end;
      done_valid <= bc_end;
    end
  end

  always_ff @(posedge pipe_clock) begin
    bc_tag <= frame_tag;
    bc_data <= out_data;
    done_tag <= bc_tag;
  end

  // PORT SELECTS
  // Write port 2s + k serves SRAM k of subcarrier s. Its select register holds
  // the lanes that win the low and the high half ([3:0], [7:4]), the word
  // [9:8], the write enable [10] and the conflict [11].
  for (genvar port = 0; port < 8; port++) begin : bc_port
    logic [3:0] request;
    logic [1:0] word;
    logic [3:0] same_word;
    logic [3:0] low_lanes;
    logic [3:0] high_lanes;
    logic [3:0] low_below;
    logic [3:0] high_below;

    for (genvar lane = 0; lane < 4; lane++) begin : lane_request_bit
      assign request[lane] = lane_request[lane][port/2][port%2];
    end

    // The lowest requesting lane chooses the word
    always_comb begin
      word = lane_word[3][port/2];
      if (request[2]) begin
        word = lane_word[2][port/2];
      end
      if (request[1]) begin
        word = lane_word[1][port/2];
      end
      if (request[0]) begin
        word = lane_word[0][port/2];
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : half_merge
      assign same_word[lane] = request[lane] & (lane_word[lane][port/2] == word);
      assign low_lanes[lane] = same_word[lane] & ~lane_half[lane][port/2];
      assign high_lanes[lane] = same_word[lane] & lane_half[lane][port/2];
    end

    // A lower lane wins a half that two lanes ask for
    assign low_below = {|low_lanes[2:0], |low_lanes[1:0], low_lanes[0], 1'b0};
    assign high_below = {|high_lanes[2:0], |high_lanes[1:0], high_lanes[0], 1'b0};

    (* keep *) logic [3:0] low;
    (* keep *) logic [3:0] high;
    logic [1:0] select_word;
    logic       write;
    logic       conflict;

    always_ff @(posedge pipe_clock) begin
      if (!core_rst_n) begin
        write <= 1'b0;
        conflict <= 1'b0;
      end else begin
        write <= broadcast & (|request);
        conflict <= broadcast & (|(request & ~same_word));
      end
    end

    always_ff @(posedge pipe_clock) begin
      low <= low_lanes & ~low_below;
      high <= high_lanes & ~high_below;
      select_word <= word;
    end

    assign bc_select[12*port +: 12] = {conflict, write, select_word, high, low};
  end

endmodule
