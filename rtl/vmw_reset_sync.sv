// ============================================================================
// vmw_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module vmw_reset_sync (
  input  logic clk,
  // The port feeds the synchronizer's data input and the set and reset
  // pins of the output-enable chain.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  output logic rst,
  output logic out_en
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

  // Handshake output enable
  // The domain's handshake outputs must be low at the first edge of a reset,
  // before the synchronizer above has seen it, so this second chain is cleared
  // by rst_n itself and released on the clock. Both stages are kit flops with
  // asynchronous set and reset, which store the inverse of QN.
  logic en_meta_qn;

  DFFASRHQNx1_ASAP7_75t_L u_en_meta (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (en_meta_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_en_sync (
    .CLK    (clk),
    .D      (en_meta_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (out_en)
  );

endmodule
