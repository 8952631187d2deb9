// Lane select and bank write register of one SRAM.
module fdi_bank_port (
  input  logic         clk,
  input  logic         core_rst_n,

  // Lane broadcast, the slot of its frame and the port's select register
  input  logic [4:0]   slot,
  input  logic [111:0] bc_data,
  input  logic [11:0]  select,

  // Bank write register
  output logic         wen,
  output logic [6:0]   waddr,
  output logic [63:0]  wdata,
  output logic [63:0]  wmask,

  output logic         conflict
);

  // SELECT FIELDS
  logic [3:0] low_winner;
  logic [3:0] high_winner;
  logic [1:0] word;

  assign low_winner = select[3:0];
  assign high_winner = select[7:4];
  assign word = select[9:8];

  // LANE SELECT
  logic [27:0] low_bin;
  logic [27:0] high_bin;

  always_comb begin
    low_bin = '0;
    high_bin = '0;
    for (int lane = 0; lane < 4; lane++) begin
      low_bin = low_bin | ({28{low_winner[lane]}} & bc_data[28*lane +: 28]);
      high_bin = high_bin | ({28{high_winner[lane]}} & bc_data[28*lane +: 28]);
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
      wen <= select[10];
      conflict <= select[11];
    end
  end

  always_ff @(posedge clk) begin
    waddr <= {slot, word};
    data_register <= {high_bin, low_bin};
    mask_register <= {|high_winner, |low_winner};
  end

  // Bits [63:56] are never written
  assign wdata = {8'h00, data_register};
  assign wmask = {8'h00, {28{mask_register[1]}}, {28{mask_register[0]}}};

endmodule
