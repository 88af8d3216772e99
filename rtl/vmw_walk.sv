// ============================================================================
// vmw_walk.sv : walk engine, context memory and completion
// ============================================================================

module vmw_walk
  import vmw_pkg::*;
#(
  parameter int CONTEXTS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lk1_valid,

  // miss, cycle 3
  input  logic         mis_valid,
  input  logic         mis_write,
  input  logic         mis_cached,
  input  logic [63:0]  mis_entry,
  input  logic [27:0]  mis_leaf,
  input  logic [7:0]   mis_vol,
  input  logic [31:0]  mis_lba,
  input  logic [3:0]   mis_gen,
  input  logic [27:0]  mis_root,
  input  logic         mis_zero,
  input  logic [7:0]   mis_tag,
  input  logic [8:0]   mis_index,
  output logic         ctx_room,
  output logic         ctx_idle,
  output logic         cnt_walk,
  output logic         cnt_alloc,

  // completion
  input  logic         cpl_room,
  output logic         cpl_valid,
  output logic [127:0] cpl_word,

  // cache queue
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic         cq_fill,
  output logic [6:0]   cq_ctx,
  output logic [7:0]   cq_vol,
  output logic [31:0]  cq_lba,
  output logic [3:0]   cq_gen,
  output logic [27:0]  cq_leaf,
  output logic [255:0] cq_line,
  input  logic         cq_done_valid,
  input  logic [6:0]   cq_done_ctx,

  // free ring push
  input  logic         fr_push_valid,
  input  logic [27:0]  fr_push_page,
  output logic         fr_full,
  output logic [8:0]   fr_count,

  // map memory, core side
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [6:0]   ar_id,
  output logic [39:0]  ar_addr,
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [6:0]   aw_id,
  output logic [39:0]  aw_addr,
  output logic         aw_zero,
  output logic [63:0]  aw_entry,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [6:0]   r_id,
  input  logic [255:0] r_data,
  input  logic         r_err,
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [6:0]   b_id,
  input  logic         b_err,
  input  logic         axi_up,
  input  logic         axi_flush
);

  // A cached WRITE needs only its leaf page: the entry write replaces the
  // whole entry, and a restart reads the leaf again.
  logic unused_entry;
  assign unused_entry = ^mis_entry;

  // --------------------------------------------------------------------------
  // Match table
  // --------------------------------------------------------------------------

  logic                mr_valid;
  logic [6:0]          new_ctx;
  logic                pick_valid;
  logic [6:0]          pick_ctx;
  logic                cp_valid;
  logic [3:0]          cp_status;
  logic [63:0]         cp_entry;
  logic [CONTEXTS-1:0] wr_req;
  logic [CONTEXTS-1:0] wr_grant;
  logic                wr_take;
  logic [CONTEXTS-1:0] wr_hot;
  logic [1:0]          wr_kind;
  logic [27:0]         wr_node;
  logic [29:0]         wr_entry;
  logic [17:0]         wr_lba;
  logic                ext_ready;
  logic                ext_empty;
  logic [27:0]         ext_page;
  logic                ext_take;

  vmw_match #(
    .CONTEXTS (CONTEXTS)
  ) u_match (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lk1_valid     (lk1_valid),
    .mis_valid     (mis_valid),
    .mis_write     (mis_write),
    .mis_cached    (mis_cached),
    .mis_leaf      (mis_leaf),
    .mis_vol       (mis_vol),
    .mis_lba       (mis_lba),
    .mis_gen       (mis_gen),
    .mis_root      (mis_root),
    .mis_zero      (mis_zero),
    .mr_valid      (mr_valid),
    .new_ctx       (new_ctx),
    .ctx_room      (ctx_room),
    .ctx_idle      (ctx_idle),
    .cnt_walk      (cnt_walk),
    .cnt_alloc     (cnt_alloc),
    .cpl_room      (cpl_room),
    .pick_valid    (pick_valid),
    .pick_ctx      (pick_ctx),
    .cp_valid      (cp_valid),
    .cp_status     (cp_status),
    .cp_entry      (cp_entry),
    .axi_up        (axi_up),
    .axi_flush     (axi_flush),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_ctx        (ar_id),
    .ar_addr       (ar_addr),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_err         (r_err),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_fill       (cq_fill),
    .cq_ctx        (cq_ctx),
    .cq_vol        (cq_vol),
    .cq_lba        (cq_lba),
    .cq_gen        (cq_gen),
    .cq_leaf       (cq_leaf),
    .cq_line       (cq_line),
    .cq_done_valid (cq_done_valid),
    .cq_done_ctx   (cq_done_ctx),
    .wr_req        (wr_req),
    .wr_grant      (wr_grant),
    .wr_take       (wr_take),
    .wr_hot        (wr_hot),
    .wr_kind       (wr_kind),
    .wr_node       (wr_node),
    .wr_entry      (wr_entry),
    .wr_lba        (wr_lba),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_err         (b_err),
    .ext_ready     (ext_ready),
    .ext_empty     (ext_empty),
    .ext_page      (ext_page),
    .ext_take      (ext_take)
  );

  // --------------------------------------------------------------------------
  // Free ring and writes
  // --------------------------------------------------------------------------

  vmw_alloc #(
    .CONTEXTS (CONTEXTS)
  ) u_alloc (
    .clk           (clk),
    .rst           (rst),
    .fr_push_valid (fr_push_valid),
    .fr_push_page  (fr_push_page),
    .fr_full       (fr_full),
    .fr_count      (fr_count),
    .ext_ready     (ext_ready),
    .ext_empty     (ext_empty),
    .ext_page      (ext_page),
    .ext_take      (ext_take),
    .wr_req        (wr_req),
    .wr_grant      (wr_grant),
    .wr_take       (wr_take),
    .wr_hot        (wr_hot),
    .wr_kind       (wr_kind),
    .wr_node       (wr_node),
    .wr_entry      (wr_entry),
    .wr_lba        (wr_lba),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_zero       (aw_zero),
    .aw_entry      (aw_entry),
    .axi_up        (axi_up),
    .axi_flush     (axi_flush)
  );

  assign b_ready = 1'b1;

  // --------------------------------------------------------------------------
  // Context memory
  // --------------------------------------------------------------------------

  logic [7:0]  mr_tag;
  logic [8:0]  mr_index;
  logic [63:0] ctx_rdata [2];

  always_ff @(posedge clk) begin
    if (mis_valid) begin
      mr_tag   <= mis_tag;
      mr_index <= mis_index;
    end
  end

  // The pick never reads the bank that the miss writes in the same cycle.
  logic       write0;
  logic       write1;
  logic       read0;
  logic       read1;
  logic [5:0] row0;
  logic [5:0] row1;

  assign write0 = mr_valid && !new_ctx[0];
  assign write1 = mr_valid && new_ctx[0];
  assign read0  = pick_valid && !pick_ctx[0];
  assign read1  = pick_valid && pick_ctx[0];
  assign row0   = write0 ? new_ctx[6:1] : pick_ctx[6:1];
  assign row1   = write1 ? new_ctx[6:1] : pick_ctx[6:1];

  vmw_sram_128x64 u_ctxmem0 (
    .clk   (clk),
    .ce    (write0 || read0),
    .we    (write0),
    .addr  ({1'b0, row0}),
    .wdata ({47'd0, mr_index, mr_tag}),
    .rdata (ctx_rdata[0])
  );

  vmw_sram_128x64 u_ctxmem1 (
    .clk   (clk),
    .ce    (write1 || read1),
    .we    (write1),
    .addr  ({1'b0, row1}),
    .wdata ({47'd0, mr_index, mr_tag}),
    .rdata (ctx_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Completion word
  // --------------------------------------------------------------------------

  logic        cp_bank;
  logic [16:0] cp_row;
  logic        unused_bits;
  logic [63:0] cp_payload;

  assign cp_row     = ctx_rdata[cp_bank][16:0];
  assign unused_bits = ^{ctx_rdata[0][63:17], ctx_rdata[1][63:17]};
  assign cp_payload = (cp_status <= ST_ZERO) ? cp_entry : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= cp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cp_bank <= pick_ctx[0];
  end

  always_ff @(posedge clk) begin
    if (cp_valid) begin
      cpl_word <= {cp_payload, 43'd0, cp_status, cp_row[16:8], cp_row[7:0]};
    end
  end

endmodule
