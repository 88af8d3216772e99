// ============================================================================
// AND2x2_ASAP7_75t_L.sv : simulation model of the kit's two-input AND
// ============================================================================

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
