// ============================================================================
// ojai_vmw.sv : volume map walker, top level
// ============================================================================

module ojai_vmw #(
  parameter int CONTEXTS = 32
) (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_noc,
  input  logic         rst_core_n,
  input  logic         rst_noc_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // requests, west
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // pass-through, west to east
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_side,

  // responses, east
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data,

  // map memory, south
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [6:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [6:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [6:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [6:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  // Scan chains are stitched after placement; the ports hold their place.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_core;
  logic rst_noc;
  logic core_out_en;
  logic noc_out_en;

  vmw_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core),
    .out_en    (core_out_en)
  );

  vmw_reset_sync u_rst_noc (
    .clk       (clk_noc),
    .rst_n     (rst_noc_n),
    .test_mode (test_mode),
    .rst       (rst_noc),
    .out_en    (noc_out_en)
  );

  // Handshake outputs, low from the first edge of their domain's reset. The
  // units see their own ungated handshakes, which the reset then clears.
  logic unit_req_ready;
  logic unit_rsp_valid;
  logic unit_arvalid;
  logic unit_rready;
  logic unit_awvalid;
  logic unit_wvalid;
  logic unit_bready;

  assign req_ready   = unit_req_ready & core_out_en;
  assign rsp_valid   = unit_rsp_valid & core_out_en;
  assign axi_arvalid = unit_arvalid & noc_out_en;
  assign axi_rready  = unit_rready & noc_out_en;
  assign axi_awvalid = unit_awvalid & noc_out_en;
  assign axi_wvalid  = unit_wvalid & noc_out_en;
  assign axi_bready  = unit_bready & noc_out_en;

  // --------------------------------------------------------------------------
  // Pass-through and zero detector
  // --------------------------------------------------------------------------

  logic [511:0] st1_data;
  logic [63:0]  st1_side;

  vmw_pass u_pass (
    .clk         (clk_core),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side),
    .st1_data    (st1_data),
    .st1_side    (st1_side)
  );

  logic       zv_valid;
  logic [7:0] zv_tag;
  logic [8:0] zv_index;
  logic       zv_zero;
  logic       zv_pop;
  logic [7:0] zv_own_tag;
  logic       zv_own_held;

  vmw_zero u_zero (
    .clk      (clk_core),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .st1_data (st1_data),
    .st1_side (st1_side),
    .zv_valid (zv_valid),
    .zv_tag   (zv_tag),
    .zv_index (zv_index),
    .zv_zero  (zv_zero),
    .zv_pop   (zv_pop),
    .own_tag  (zv_own_tag),
    .own_held (zv_own_held)
  );

  // --------------------------------------------------------------------------
  // Front end and map cache
  // --------------------------------------------------------------------------

  logic         fill_claim;
  logic         lk1_valid;
  logic [1:0]   lk1_bank;
  logic [7:0]   lk1_set;
  logic [7:0]   lk2_vol;
  logic [21:0]  lk2_tag;
  logic [3:0]   lk3_gen;
  logic         lk3_hit;
  logic [63:0]  lk3_entry;
  logic [27:0]  lk3_leaf;
  logic         lk3_perr;
  logic         sweep_start;
  logic         sweep_busy;
  logic         cache_idle;

  logic         ctx_room;
  logic         ctx_idle;
  logic         mis_valid;
  logic         mis_write;
  logic         mis_cached;
  logic [63:0]  mis_entry;
  logic [27:0]  mis_leaf;
  logic [7:0]   mis_vol;
  logic [31:0]  mis_lba;
  logic [3:0]   mis_gen;
  logic [27:0]  mis_root;
  logic         mis_zero;
  logic [7:0]   mis_tag;
  logic [8:0]   mis_index;
  logic         cnt_walk;
  logic         cnt_alloc;

  logic         rsp_room;
  logic         cpl_room;
  logic         hit_valid;
  logic [127:0] hit_word;
  logic         cpl_valid;
  logic [127:0] cpl_word;

  logic         fr_push_valid;
  logic [27:0]  fr_push_page;
  logic         fr_full;
  logic [8:0]   fr_count;

  logic         axi_up;
  logic         axi_flush;

  vmw_front u_front (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (unit_req_ready),
    .req_data      (req_data),
    .zv_valid      (zv_valid),
    .zv_tag        (zv_tag),
    .zv_index      (zv_index),
    .zv_zero       (zv_zero),
    .zv_pop        (zv_pop),
    .zv_own_tag    (zv_own_tag),
    .zv_own_held   (zv_own_held),
    .fill_claim    (fill_claim),
    .lk1_valid     (lk1_valid),
    .lk1_bank      (lk1_bank),
    .lk1_set       (lk1_set),
    .lk2_vol       (lk2_vol),
    .lk2_tag       (lk2_tag),
    .lk3_gen       (lk3_gen),
    .lk3_hit       (lk3_hit),
    .lk3_entry     (lk3_entry),
    .lk3_leaf      (lk3_leaf),
    .lk3_perr      (lk3_perr),
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .cache_idle    (cache_idle),
    .ctx_room      (ctx_room),
    .ctx_idle      (ctx_idle),
    .mis_valid     (mis_valid),
    .mis_write     (mis_write),
    .mis_cached    (mis_cached),
    .mis_entry     (mis_entry),
    .mis_leaf      (mis_leaf),
    .mis_vol       (mis_vol),
    .mis_lba       (mis_lba),
    .mis_gen       (mis_gen),
    .mis_root      (mis_root),
    .mis_zero      (mis_zero),
    .mis_tag       (mis_tag),
    .mis_index     (mis_index),
    .cnt_walk      (cnt_walk),
    .cnt_alloc     (cnt_alloc),
    .rsp_room      (rsp_room),
    .hit_valid     (hit_valid),
    .hit_word      (hit_word),
    .fr_push_valid (fr_push_valid),
    .fr_push_page  (fr_push_page),
    .fr_full       (fr_full),
    .fr_count      (fr_count),
    .axi_up        (axi_up)
  );

  logic         cq_valid;
  logic         cq_ready;
  logic         cq_fill;
  logic [6:0]   cq_ctx;
  logic [7:0]   cq_vol;
  logic [31:0]  cq_lba;
  logic [3:0]   cq_gen;
  logic [27:0]  cq_leaf;
  logic [255:0] cq_line;
  logic         cq_done_valid;
  logic [6:0]   cq_done_ctx;

  vmw_cache u_cache (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .fill_claim    (fill_claim),
    .lk1_valid     (lk1_valid),
    .lk1_bank      (lk1_bank),
    .lk1_set       (lk1_set),
    .lk2_vol       (lk2_vol),
    .lk2_tag       (lk2_tag),
    .lk3_gen       (lk3_gen),
    .lk3_hit       (lk3_hit),
    .lk3_entry     (lk3_entry),
    .lk3_leaf      (lk3_leaf),
    .lk3_perr      (lk3_perr),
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
    .sweep_start   (sweep_start),
    .sweep_busy    (sweep_busy),
    .cache_idle    (cache_idle)
  );

  // --------------------------------------------------------------------------
  // Walk engine, match table and allocator
  // --------------------------------------------------------------------------

  logic         ar_valid;
  logic         ar_ready;
  logic [6:0]   ar_id;
  logic [39:0]  ar_addr;
  logic         aw_valid;
  logic         aw_ready;
  logic [6:0]   aw_id;
  logic [39:0]  aw_addr;
  logic         aw_zero;
  logic [63:0]  aw_entry;
  logic         r_valid;
  logic         r_ready;
  logic [6:0]   r_id;
  logic [255:0] r_data;
  logic         r_err;
  logic         b_valid;
  logic         b_ready;
  logic [6:0]   b_id;
  logic         b_err;

  vmw_walk #(
    .CONTEXTS (CONTEXTS)
  ) u_walk (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .lk1_valid     (lk1_valid),
    .mis_valid     (mis_valid),
    .mis_write     (mis_write),
    .mis_cached    (mis_cached),
    .mis_entry     (mis_entry),
    .mis_leaf      (mis_leaf),
    .mis_vol       (mis_vol),
    .mis_lba       (mis_lba),
    .mis_gen       (mis_gen),
    .mis_root      (mis_root),
    .mis_zero      (mis_zero),
    .mis_tag       (mis_tag),
    .mis_index     (mis_index),
    .ctx_room      (ctx_room),
    .ctx_idle      (ctx_idle),
    .cnt_walk      (cnt_walk),
    .cnt_alloc     (cnt_alloc),
    .cpl_room      (cpl_room),
    .cpl_valid     (cpl_valid),
    .cpl_word      (cpl_word),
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
    .fr_push_valid (fr_push_valid),
    .fr_push_page  (fr_push_page),
    .fr_full       (fr_full),
    .fr_count      (fr_count),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_zero       (aw_zero),
    .aw_entry      (aw_entry),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_err         (r_err),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_id          (b_id),
    .b_err         (b_err),
    .axi_up        (axi_up),
    .axi_flush     (axi_flush)
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  vmw_rsp u_rsp (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .hit_valid (hit_valid),
    .hit_word  (hit_word),
    .cpl_valid (cpl_valid),
    .cpl_word  (cpl_word),
    .rsp_room  (rsp_room),
    .cpl_room  (cpl_room),
    .rsp_valid (unit_rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data)
  );

  // --------------------------------------------------------------------------
  // Map memory port
  // --------------------------------------------------------------------------

  vmw_axi u_axi (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .clk_noc     (clk_noc),
    .rst_noc     (rst_noc),
    .scan_en     (scan_en),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_id       (ar_id),
    .ar_addr     (ar_addr),
    .aw_valid    (aw_valid),
    .aw_ready    (aw_ready),
    .aw_id       (aw_id),
    .aw_addr     (aw_addr),
    .aw_zero     (aw_zero),
    .aw_entry    (aw_entry),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_id        (r_id),
    .r_data      (r_data),
    .r_err       (r_err),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_id        (b_id),
    .b_err       (b_err),
    .axi_up      (axi_up),
    .axi_flush   (axi_flush),
    .axi_arvalid (unit_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (unit_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_awvalid (unit_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (unit_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (unit_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

endmodule
