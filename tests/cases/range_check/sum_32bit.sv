// ============================================================================
// vmw_range.sv (bad case): the sum drops its carry, so a request that runs
// past 2^32 - 1 wraps and passes; the range proof must fail on it
// ============================================================================

module vmw_range (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] lba,
  input  logic [8:0]  length,
  input  logic        advance,
  input  logic        valid,
  input  logic [31:0] size,
  output logic        pass
);

  logic [32:0] sum;
  logic [32:0] sum_seq;
  logic [32:0] sum_page;

  // Sum in 33 bits, so a request that runs past 2^32 - 1 fails for every size
  assign sum = {1'b0, lba + {23'b0, length}};

  // Descriptor held by the sequencer
  always_ff @(posedge clk) begin
    if (load) begin
      sum_seq <= sum;
    end
  end

  // Page in the volume-table read cycle
  always_ff @(posedge clk) begin
    if (advance) begin
      sum_page <= sum_seq;
    end
  end

  assign pass = valid & (sum_page <= {1'b0, size});

endmodule
