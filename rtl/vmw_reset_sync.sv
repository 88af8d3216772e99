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

  // No reset on these two flops: they make the reset
  always_ff @(posedge clk) begin
    sync_meta <= ~rst_n;
    sync_q    <= sync_meta;
  end

  assign rst = test_mode ? ~rst_n : sync_q;

endmodule
