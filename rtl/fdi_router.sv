// Bin map, lookup one cycle ahead of the FFT output and lane broadcast register.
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
  output logic [3:0]   bc_hit,
  output logic [7:0]   bc_sub,
  output logic [15:0]  bc_pos,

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
  // Each lane keeps its own phase ring and lookup register, so that no select
  // drives more than a few gates.
  logic [6:0] lookup [4];
  logic [15:0] lane_phase [4];

  for (genvar lane = 0; lane < 4; lane++) begin : lookup_lane
    (* keep *) logic [15:0] phase;
    (* keep *) logic [6:0] entry;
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

    always_ff @(posedge pipe_clock) begin
      entry <= selected;
    end

    assign lookup[lane] = entry;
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
      bc_hit <= '0;
      done_valid <= 1'b0;
    end else begin
      keep_register <= frame_keep;
      bc_valid <= broadcast;
      bc_start <= broadcast & out_start;
      bc_end <= broadcast & out_end;
      for (int lane = 0; lane < 4; lane++) begin
        bc_hit[lane] <= broadcast & lookup[lane][6];
      end
      done_valid <= bc_end;
    end
  end

  always_ff @(posedge pipe_clock) begin
    bc_tag <= frame_tag;
    bc_data <= out_data;
    for (int lane = 0; lane < 4; lane++) begin
      bc_sub[2*lane +: 2] <= lookup[lane][5:4];
      bc_pos[4*lane +: 4] <= lookup[lane][3:0];
    end
    done_tag <= bc_tag;
  end

endmodule
