// ============================================================================
// vmw_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module vmw_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // Open during reset so that the registers behind the gate see it
  assign enable = en | rst;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
