// ============================================================================
// vmw_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module vmw_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_meta;
  logic sync_q;
  logic rst_req;
  logic bypass;

  // No reset on these two flops: they make the reset
  always_ff @(posedge clk) begin
    sync_meta <= ~rst_n;
    sync_q    <= sync_meta;
  end

  // The bypass is a kit cell so that synthesis cannot merge it into the
  // reset's readers; with test_mode held at 0 its output is a constant, and
  // timing and crossing checks see the port reach only the synchronizer.
  assign rst_req = ~rst_n;

  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (rst_req),
    .Y (bypass)
  );

  assign rst = bypass | (~test_mode & sync_q);

endmodule
