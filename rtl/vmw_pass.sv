// ============================================================================
// vmw_pass.sv : pass-through register stages
// ============================================================================

module vmw_pass (
  input  logic         clk,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_side,
  output logic [511:0] st1_data,
  output logic [63:0]  st1_side
);

  // The pass-through never stops, also not in reset, so it holds no reset.
  always_ff @(posedge clk) begin
    st1_data    <= pt_in_data;
    st1_side    <= pt_in_side;
    pt_out_data <= st1_data;
    pt_out_side <= st1_side;
  end

endmodule
