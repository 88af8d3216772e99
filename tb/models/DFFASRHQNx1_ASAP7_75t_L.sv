// ============================================================================
// DFFASRHQNx1_ASAP7_75t_L.sv : simulation model of the kit's set/reset flop
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  // Set and reset act as levels, also from time zero
  assign QN = !RESETN ? 1'b1 : (!SETN ? 1'b0 : ~state);

endmodule
