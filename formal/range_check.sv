// ============================================================================
// range_check.sv : formal harness for the 33-bit range check
// ============================================================================

module range_check (
  input logic        clk,
  input logic        load,
  input logic [31:0] lba,
  input logic [8:0]  length,
  input logic        advance,
  input logic        valid,
  input logic [31:0] size
);

  logic pass;

  vmw_range u_range (
    .clk     (clk),
    .load    (load),
    .lba     (lba),
    .length  (length),
    .advance (advance),
    .valid   (valid),
    .size    (size),
    .pass    (pass)
  );

  // Shadow of the request, compared by headroom rather than by a sum
  logic [31:0] lba_seq;
  logic [8:0]  length_seq;
  logic        seq_known;
  logic [31:0] lba_page;
  logic [8:0]  length_page;
  logic        page_known;

  initial seq_known = 1'b0;
  initial page_known = 1'b0;

  always_ff @(posedge clk) begin
    if (load) begin
      lba_seq <= lba;
      length_seq <= length;
      seq_known <= 1'b1;
    end
    if (advance) begin
      lba_page <= lba_seq;
      length_page <= length_seq;
      page_known <= seq_known;
    end
  end

  logic fits;

  assign fits = (lba_page <= size) && ({23'b0, length_page} <= size - lba_page);

  always_comb begin
    if (page_known) begin
      assert (pass == (valid && fits));
    end
  end

  // The cases that must be reachable
  always_comb begin
    cover (page_known && valid && (size == lba_page + {23'b0, length_page}) && pass);
    cover (page_known && valid && ({1'b0, lba_page} + {24'b0, length_page} > 33'h0_FFFF_FFFF) && !pass);
  end

  // Invariants that make the proof inductive for k-induction: each stage of
  // the design holds the 33-bit sum of the request that the shadow holds.
  always_comb begin
    if (seq_known) begin
      assert (u_range.sum_seq == {1'b0, lba_seq} + {24'b0, length_seq});
    end
    if (page_known) begin
      assert (u_range.sum_page == {1'b0, lba_page} + {24'b0, length_page});
    end
  end

endmodule
