// Synchronizer model for the proof, in which a changing input may settle one edge late.
module fdi_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* anyseq *) logic settle_late;

  logic stage1;
  logic stage2;
  logic delayed;

  // A first stage that goes metastable resolves to either value, so a change
  // of d is taken at this edge or the next one.
  always @(posedge clk) begin
    if (d != stage1 && settle_late && !delayed) begin
      delayed <= 1'b1;
    end else begin
      stage1 <= d;
      delayed <= 1'b0;
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
