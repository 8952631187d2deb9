// Lane select, write merge and bank write register of one SRAM.
module fdi_bank_port #(
  parameter int SUBCARRIER = 0,
  parameter int SRAM_INDEX = 0
) (
  input  logic         clk,
  input  logic         core_rst_n,

  // Lane broadcast and the slot of its frame
  input  logic [4:0]   slot,
  input  logic [111:0] bc_data,
  input  logic [3:0]   bc_hit,
  input  logic [7:0]   bc_sub,
  input  logic [15:0]  bc_pos,

  // Bank write register
  output logic         wen,
  output logic [6:0]   waddr,
  output logic [63:0]  wdata,
  output logic [63:0]  wmask,

  output logic         conflict
);

  // LANE REQUESTS
  logic [3:0] request;
  logic [1:0] lane_word [4];
  logic [3:0] lane_half;
  logic [27:0] lane_bin [4];

  for (genvar lane = 0; lane < 4; lane++) begin : lane_select
    assign lane_word[lane] = bc_pos[4*lane+3 -: 2];
    assign lane_half[lane] = bc_pos[4*lane];
    assign lane_bin[lane] = bc_data[28*lane +: 28];
    assign request[lane] = bc_hit[lane] & (bc_sub[2*lane +: 2] == 2'(SUBCARRIER)) & (bc_pos[4*lane+1] == 1'(SRAM_INDEX));
  end

  // WORD OF THE LOWEST LANE
  logic [1:0] word;

  always_comb begin
    word = lane_word[3];
    if (request[2]) begin
      word = lane_word[2];
    end
    if (request[1]) begin
      word = lane_word[1];
    end
    if (request[0]) begin
      word = lane_word[0];
    end
  end

  // HALF MERGE
  logic [3:0] same_word;
  logic [3:0] low_lanes;
  logic [3:0] high_lanes;
  logic [3:0] low_winner;
  logic [3:0] high_winner;

  for (genvar lane = 0; lane < 4; lane++) begin : half_merge
    assign same_word[lane] = request[lane] & (lane_word[lane] == word);
    assign low_lanes[lane] = same_word[lane] & ~lane_half[lane];
    assign high_lanes[lane] = same_word[lane] & lane_half[lane];
  end

  // A lower lane wins a half that two lanes ask for
  logic [3:0] low_below;
  logic [3:0] high_below;

  assign low_below = {|low_lanes[2:0], |low_lanes[1:0], low_lanes[0], 1'b0};
  assign high_below = {|high_lanes[2:0], |high_lanes[1:0], high_lanes[0], 1'b0};
  assign low_winner = low_lanes & ~low_below;
  assign high_winner = high_lanes & ~high_below;

  logic [27:0] low_bin;
  logic [27:0] high_bin;

  always_comb begin
    low_bin = '0;
    high_bin = '0;
    for (int lane = 0; lane < 4; lane++) begin
      low_bin = low_bin | ({28{low_winner[lane]}} & lane_bin[lane]);
      high_bin = high_bin | ({28{high_winner[lane]}} & lane_bin[lane]);
    end
  end

  // WRITE REGISTER
  logic [55:0] data_register;
  logic [1:0]  mask_register;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wen <= 1'b0;
      conflict <= 1'b0;
    end else begin
      wen <= |request;
      conflict <= |(request & ~same_word);
    end
  end

  always_ff @(posedge clk) begin
    waddr <= {slot, word};
    data_register <= {high_bin, low_bin};
    mask_register <= {|high_lanes, |low_lanes};
  end

  // Bits [63:56] are never written
  assign wdata = {8'h00, data_register};
  assign wmask = {8'h00, {28{mask_register[1]}}, {28{mask_register[0]}}};

endmodule
