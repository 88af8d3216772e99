// ============================================================================
// vmw_sync.sv : two-flop synchronizer
// ============================================================================

module vmw_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= '0;
      sync_q    <= '0;
    end else begin
      sync_meta <= d;
      sync_q    <= sync_meta;
    end
  end

  assign q = sync_q;

endmodule
