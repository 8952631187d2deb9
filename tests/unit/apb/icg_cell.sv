// Behavioural model of the ASAP7 clock gate cell for the unit bench.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch <= ENA || SE;
    end
  end

  assign GCLK = CLK && open_latch;

endmodule
