// ============================================================================
// vmw_front.sv : request decode, volume table and page sequencer
// ============================================================================

module vmw_front
  import vmw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // descriptors
  input  logic         req_valid,
  output logic         req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // zero verdicts
  input  logic         zv_valid,
  input  logic [7:0]   zv_tag,
  input  logic [8:0]   zv_index,
  input  logic         zv_zero,
  output logic         zv_pop,
  output logic [7:0]   zv_own_tag,
  input  logic         zv_own_held,

  // map cache lookup
  input  logic         fill_claim,
  output logic         lk1_valid,
  output logic [1:0]   lk1_bank,
  output logic [7:0]   lk1_set,
  output logic [7:0]   lk2_vol,
  output logic [21:0]  lk2_tag,
  output logic [3:0]   lk3_gen,
  input  logic         lk3_hit,
  input  logic [63:0]  lk3_entry,
  input  logic [27:0]  lk3_leaf,
  input  logic         lk3_perr,
  output logic         sweep_start,
  input  logic         sweep_busy,
  input  logic         cache_idle,

  // walk engine
  input  logic         ctx_room,
  input  logic         ctx_idle,
  output logic         mis_valid,
  output logic         mis_write,
  output logic         mis_cached,
  output logic [63:0]  mis_entry,
  output logic [27:0]  mis_leaf,
  output logic [7:0]   mis_vol,
  output logic [31:0]  mis_lba,
  output logic [3:0]   mis_gen,
  output logic [27:0]  mis_root,
  output logic         mis_zero,
  output logic [7:0]   mis_tag,
  output logic [8:0]   mis_index,
  input  logic         cnt_walk,
  input  logic         cnt_alloc,

  // responses
  input  logic         rsp_room,
  output logic         hit_valid,
  output logic [127:0] hit_word,

  // free ring
  output logic         fr_push_valid,
  output logic [27:0]  fr_push_page,
  input  logic         fr_full,
  input  logic [8:0]   fr_count,

  input  logic         axi_up
);

  // Pipeline word kinds
  typedef enum logic [2:0] {
    K_LOOKUP,
    K_STATUS,
    K_FREE,
    K_VOL_READ,
    K_CNT_READ,
    K_VOL_WRITE
  } kind_t;

  typedef enum logic [1:0] {
    I_START,
    I_SWEEP,
    I_WAIT,
    I_DONE
  } init_t;

  typedef enum logic [2:0] {
    CW_IDLE,
    CW_DRAIN,
    CW_READ,
    CW_WRITE,
    CW_SWEEP,
    CW_WAIT,
    CW_ACK
  } cw_t;

  // Cycles with stages 2 and 3 empty before ctx_idle and cache_idle are
  // trusted, to cover the miss register and the walk engine's own flags.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // --------------------------------------------------------------------------
  // Reset sweep of the volume table and the map cache
  // --------------------------------------------------------------------------

  init_t      init_state;
  logic [7:0] init_addr;
  logic       axi_seen;
  logic       init_sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_state <= I_START;
      init_addr  <= '0;
      axi_seen   <= 1'b0;
    end else begin
      axi_seen <= axi_seen | axi_up;
      case (init_state)
        I_START: begin
          init_state <= I_SWEEP;
        end
        I_SWEEP: begin
          init_addr <= init_addr + 8'd1;
          if (init_addr == 8'hff) begin
            init_state <= I_WAIT;
          end
        end
        I_WAIT: begin
          if (~sweep_busy & axi_seen) begin
            init_state <= I_DONE;
          end
        end
        default: begin
          init_state <= I_DONE;
        end
      endcase
    end
  end

  assign init_sweep = init_state == I_SWEEP;

  // --------------------------------------------------------------------------
  // Input register and skid entry
  // --------------------------------------------------------------------------

  logic        accept;
  logic        take;
  logic        hd_valid;
  logic        sk_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [84:0] hd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [84:0] sk_data;
  logic        hd_load;
  logic        sk_load;
  logic        hd_valid_next;
  logic        sk_valid_next;
  logic        hd_gclk;
  logic        sk_gclk;
  logic        vw_accept;
  logic        vw_done;
  logic        vw_pend;
  logic        vw_pend_next;

  assign accept        = req_valid & req_ready;
  assign hd_load       = (~hd_valid | take) & (sk_valid | accept);
  assign sk_load       = accept & ((hd_valid & ~take) | sk_valid);
  assign hd_valid_next = (hd_valid & ~take) | sk_valid | accept;
  assign sk_valid_next = (hd_valid & ~take) ? (sk_valid | accept) : (sk_valid & accept);

  // A volume write holds req_ready low from its acceptance to its ack.
  assign vw_accept    = accept & (req_data[1:0] == OP_CONFIG_WRITE) & (req_data[3:2] == CFG_VOLUME);
  assign vw_pend_next = (vw_pend & ~vw_done) | vw_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_valid  <= 1'b0;
      sk_valid  <= 1'b0;
      vw_pend   <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      hd_valid  <= hd_valid_next;
      sk_valid  <= sk_valid_next;
      vw_pend   <= vw_pend_next;
      req_ready <= (init_state == I_DONE) & ~vw_pend_next & ~(hd_valid_next & sk_valid_next);
    end
  end

  vmw_clock_gate u_hd_gate (
    .clk     (clk),
    .en      (hd_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (hd_gclk)
  );

  vmw_clock_gate u_sk_gate (
    .clk     (clk),
    .en      (sk_load),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (sk_gclk)
  );

  always_ff @(posedge hd_gclk) begin
    hd_data <= sk_valid ? sk_data : req_data[84:0];
  end

  always_ff @(posedge sk_gclk) begin
    sk_data <= req_data[84:0];
  end

  // --------------------------------------------------------------------------
  // Cycle 0: decode and length check
  // --------------------------------------------------------------------------

  logic [1:0]  hd_op;
  logic [1:0]  hd_target;
  logic [7:0]  hd_tag;
  logic [7:0]  hd_vol;
  logic [31:0] hd_lba;
  logic [8:0]  hd_length;
  logic [27:0] hd_root;
  logic        hd_vvalid;
  logic        hd_length_bad;
  kind_t       hd_kind;
  logic [3:0]  hd_status;
  logic [8:0]  hd_pages;

  assign hd_op         = hd_data[1:0];
  assign hd_target     = hd_data[3:2];
  assign hd_tag        = hd_data[15:8];
  assign hd_vol        = hd_data[23:16];
  assign hd_lba        = hd_data[55:24];
  assign hd_length     = hd_data[64:56];
  assign hd_root       = hd_data[83:56];
  assign hd_vvalid     = hd_data[84];
  assign hd_length_bad = (hd_length == 9'd0) | (hd_length > 9'd256);

  always_comb begin
    hd_kind   = K_STATUS;
    hd_status = ST_LENGTH_ERROR;
    hd_pages  = 9'd1;
    case (hd_op)
      OP_READ, OP_WRITE: begin
        if (~hd_length_bad) begin
          hd_kind  = K_LOOKUP;
          hd_pages = hd_length;
        end
      end
      OP_CONFIG_WRITE: begin
        if (hd_target == CFG_VOLUME) begin
          hd_kind   = K_VOL_WRITE;
          hd_status = ST_CONFIG_ACK;
        end else if (hd_target == CFG_FREE) begin
          hd_kind   = K_FREE;
          hd_status = ST_CONFIG_ACK;
        end
      end
      default: begin
        if (hd_target == CFG_VOLUME) begin
          hd_kind   = K_VOL_READ;
          hd_status = ST_CONFIG_ACK;
        end else if (hd_target == CFG_STATUS) begin
          hd_kind   = K_CNT_READ;
          hd_status = ST_CONFIG_ACK;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Cycle 1: page sequencer
  // --------------------------------------------------------------------------

  logic        sq_valid;
  kind_t       sq_kind;
  logic        sq_write;
  logic [7:0]  sq_tag;
  logic [7:0]  sq_vol;
  logic [31:0] sq_lba;
  logic [8:0]  sq_index;
  logic [8:0]  sq_left;
  logic [3:0]  sq_status;
  logic [27:0] sq_root;
  logic        sq_vvalid;
  logic        sq_last;
  logic        sq_finish;
  logic        go;
  cw_t         cw_state;

  assign sq_last   = sq_left == 9'd1;
  assign sq_finish = go & sq_last;
  assign take      = hd_valid & (~sq_valid | sq_finish) & (init_state == I_DONE);
  assign vw_done   = go & (sq_kind == K_VOL_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= take | (sq_valid & ~sq_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sq_kind   <= hd_kind;
      sq_write  <= hd_op == OP_WRITE;
      sq_tag    <= hd_tag;
      sq_vol    <= hd_vol;
      sq_lba    <= hd_lba;
      sq_index  <= '0;
      sq_left   <= hd_pages;
      sq_status <= hd_status;
      sq_root   <= hd_root;
      sq_vvalid <= hd_vvalid;
    end else if (go) begin
      sq_lba   <= sq_lba + 32'd1;
      sq_index <= sq_index + 9'd1;
      sq_left  <= sq_left - 9'd1;
    end
  end

  // Verdict of a WRITE page: a head of a lower index, or of another tag while
  // the store holds a verdict of the page's tag, is discarded while the page
  // waits; a missing one gives ORDER_ERROR. A WRITE whose verdicts were all
  // lost, as in a core reset, so discards none of the newer WRITEs' verdicts.
  logic need_verdict;
  logic vd_same_tag;
  logic vd_lower;
  logic vd_match;
  logic vd_discard;
  logic go_base;
  logic kind_ready;

  assign need_verdict = (sq_kind == K_LOOKUP) & sq_write;
  assign vd_same_tag  = zv_tag == sq_tag;
  assign vd_lower     = zv_index < sq_index;
  assign vd_match     = zv_valid & vd_same_tag & (zv_index == sq_index);
  assign vd_discard   = zv_valid & (vd_same_tag ? vd_lower : zv_own_held);
  assign zv_own_tag   = sq_tag;

  assign go_base    = sq_valid & ~fill_claim & rsp_room & ctx_room;
  assign kind_ready = (sq_kind != K_VOL_WRITE) | (cw_state == CW_ACK);
  assign go         = go_base & kind_ready & ~(need_verdict & vd_discard);
  assign zv_pop     = sq_valid & need_verdict & (vd_discard | (vd_match & go));

  assign lk1_valid = go & (sq_kind == K_LOOKUP);
  assign lk1_bank  = sq_lba[1:0];
  assign lk1_set   = sq_lba[9:2];

  assign fr_push_valid = go & (sq_kind == K_FREE) & ~fr_full;
  assign fr_push_page  = sq_lba[27:0];

  // --------------------------------------------------------------------------
  // Volume table
  // --------------------------------------------------------------------------

  logic         vt_ce;
  logic         vt_we;
  logic [7:0]   vt_addr;
  logic [127:0] vt_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] vt_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   vt_gen_next;

  assign vt_gen_next = vt_rdata[63:60] + 4'd1;
  assign vt_ce       = init_sweep | (cw_state == CW_READ) | (cw_state == CW_WRITE)
                     | (go & ((sq_kind == K_LOOKUP) | (sq_kind == K_VOL_READ)));
  assign vt_we       = init_sweep | (cw_state == CW_WRITE);
  assign vt_addr     = init_sweep ? init_addr : sq_vol;
  assign vt_wdata    = init_sweep ? 128'd0 : {63'd0, sq_vvalid, vt_gen_next, sq_root, sq_lba};

  vmw_sram_256x128 u_voltable (
    .clk   (clk),
    .ce    (vt_ce),
    .we    (vt_we),
    .addr  (vt_addr),
    .wdata (vt_wdata),
    .rdata (vt_rdata)
  );

  // --------------------------------------------------------------------------
  // Configuration write of a volume
  // --------------------------------------------------------------------------

  logic [2:0] quiet;
  logic       p2_valid;
  logic       p3_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_state    <= CW_IDLE;
      quiet       <= '0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= (init_state == I_START) | ((cw_state == CW_WRITE) & (vt_rdata[63:60] == 4'hf));
      // A descriptor taken into the sequencer is not yet in stage 2, and the
      // one ahead may have just left for it, so the count starts again.
      if (take | p2_valid | p3_valid) begin
        quiet <= '0;
      end else if (quiet != DRAIN_CYCLES) begin
        quiet <= quiet + 3'd1;
      end
      if (take & (hd_kind == K_VOL_WRITE)) begin
        cw_state <= CW_DRAIN;
      end else begin
        case (cw_state)
          CW_DRAIN: begin
            if ((quiet == DRAIN_CYCLES) & ctx_idle & cache_idle) begin
              cw_state <= CW_READ;
            end
          end
          CW_READ: begin
            cw_state <= CW_WRITE;
          end
          CW_WRITE: begin
            // The generation wraps: the map cache is cleared first.
            if (vt_rdata[63:60] == 4'hf) begin
              cw_state <= CW_SWEEP;
            end else begin
              cw_state <= CW_ACK;
            end
          end
          CW_SWEEP: begin
            cw_state <= CW_WAIT;
          end
          CW_WAIT: begin
            if (~sweep_busy) begin
              cw_state <= CW_ACK;
            end
          end
          CW_ACK: begin
            if (go) begin
              cw_state <= CW_IDLE;
            end
          end
          default: begin
            cw_state <= CW_IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: volume-table read and range check
  // --------------------------------------------------------------------------

  kind_t       p2_kind;
  logic        p2_write;
  logic [7:0]  p2_tag;
  logic [8:0]  p2_index;
  logic [7:0]  p2_vol;
  logic [31:0] p2_lba;
  logic [3:0]  p2_status;
  logic        p2_zero;
  logic        p2_order;
  logic        range_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    p2_kind   <= sq_kind;
    p2_write  <= sq_write;
    p2_tag    <= sq_tag;
    p2_index  <= sq_index;
    p2_vol    <= sq_vol;
    p2_lba    <= sq_lba;
    p2_status <= ((sq_kind == K_FREE) & fr_full) ? ST_NO_SPACE : sq_status;
    p2_zero   <= zv_zero;
    p2_order  <= need_verdict & ~vd_match;
  end

  assign lk2_vol = p2_vol;
  assign lk2_tag = p2_lba[31:10];

  vmw_range u_range (
    .clk     (clk),
    .load    (take),
    .lba     (hd_lba),
    .length  (hd_length),
    .advance (go),
    .valid   (vt_rdata[64]),
    .size    (vt_rdata[31:0]),
    .pass    (range_pass)
  );

  // Status counters
  logic [31:0] cnt_hits;
  logic [31:0] cnt_walks;
  logic [31:0] cnt_allocs;
  logic [31:0] cnt_parity;
  logic [31:0] cnt_zeros;
  logic [31:0] cnt_selected;

  always_comb begin
    case (p2_vol)
      CNT_HITS:   cnt_selected = cnt_hits;
      CNT_WALKS:  cnt_selected = cnt_walks;
      CNT_ALLOCS: cnt_selected = cnt_allocs;
      CNT_PARITY: cnt_selected = cnt_parity;
      CNT_ZEROS:  cnt_selected = cnt_zeros;
      CNT_FREE:   cnt_selected = {23'd0, fr_count};
      default:    cnt_selected = '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Cycle 3: hit, miss or error decision
  // --------------------------------------------------------------------------

  kind_t       p3_kind;
  logic        p3_write;
  logic [7:0]  p3_tag;
  logic [8:0]  p3_index;
  logic [7:0]  p3_vol;
  logic [31:0] p3_lba;
  logic [3:0]  p3_status;
  logic        p3_zero;
  logic        p3_order;
  logic        p3_range_ok;
  logic [3:0]  p3_gen;
  logic [27:0] p3_root;
  logic [31:0] p3_size;
  logic        p3_vvalid;
  logic [31:0] p3_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_kind     <= p2_kind;
    p3_write    <= p2_write;
    p3_tag      <= p2_tag;
    p3_index    <= p2_index;
    p3_vol      <= p2_vol;
    p3_lba      <= p2_lba;
    p3_status   <= p2_status;
    p3_zero     <= p2_zero;
    p3_order    <= p2_order;
    p3_range_ok <= range_pass;
    p3_gen      <= vt_rdata[63:60];
    p3_root     <= vt_rdata[59:32];
    p3_size     <= vt_rdata[31:0];
    p3_vvalid   <= vt_rdata[64];
    p3_count    <= cnt_selected;
  end

  assign lk3_gen = p3_gen;

  logic        p3_lookup;
  logic        lookup_ok;
  logic [1:0]  leaf_state;
  logic        write_done;
  logic        from_cache;
  logic        miss;
  logic [3:0]  rsp_status;
  logic [63:0] rsp_payload;
  logic        rsp_vvalid;
  logic [3:0]  rsp_gen;

  assign p3_lookup  = p3_kind == K_LOOKUP;
  assign lookup_ok  = p3_lookup & p3_range_ok & ~p3_order;
  assign leaf_state = lk3_entry[1:0];
  assign write_done = (leaf_state == LEAF_MAPPED) | ((leaf_state == LEAF_ZERO) & p3_zero);
  assign from_cache = lookup_ok & lk3_hit & (~p3_write | write_done);
  assign miss       = lookup_ok & ~from_cache;

  always_comb begin
    rsp_status  = p3_status;
    rsp_payload = '0;
    rsp_vvalid  = 1'b0;
    rsp_gen     = '0;
    if (p3_lookup) begin
      if (~p3_range_ok) begin
        rsp_status = ST_RANGE_ERROR;
      end else if (p3_order) begin
        rsp_status = ST_ORDER_ERROR;
      end else begin
        rsp_status  = read_status(leaf_state);
        rsp_payload = lk3_entry;
      end
    end else if (p3_kind == K_VOL_READ) begin
      rsp_payload = {4'd0, p3_root, p3_size};
      rsp_vvalid  = p3_vvalid;
      rsp_gen     = p3_gen;
    end else if (p3_kind == K_CNT_READ) begin
      rsp_payload = {32'd0, p3_count};
    end
  end

  assign hit_valid = p3_valid & ~miss;
  assign hit_word  = {rsp_payload, 38'd0, rsp_vvalid, rsp_gen, rsp_status, p3_index, p3_tag};

  assign mis_valid  = p3_valid & miss;
  assign mis_write  = p3_write;
  assign mis_cached = p3_write & lk3_hit;
  assign mis_entry  = lk3_entry;
  assign mis_leaf   = lk3_leaf;
  assign mis_vol    = p3_vol;
  assign mis_lba    = p3_lba;
  assign mis_gen    = p3_gen;
  assign mis_root   = p3_root;
  assign mis_zero   = p3_zero;
  assign mis_tag    = p3_tag;
  assign mis_index  = p3_index;

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  logic inc_hits;
  logic inc_walks;
  logic inc_allocs;
  logic inc_parity;
  logic inc_zeros;

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_hits   <= 1'b0;
      inc_walks  <= 1'b0;
      inc_allocs <= 1'b0;
      inc_parity <= 1'b0;
      inc_zeros  <= 1'b0;
      cnt_hits   <= '0;
      cnt_walks  <= '0;
      cnt_allocs <= '0;
      cnt_parity <= '0;
      cnt_zeros  <= '0;
    end else begin
      inc_hits   <= p3_valid & from_cache;
      inc_walks  <= cnt_walk;
      inc_allocs <= cnt_alloc;
      inc_parity <= p3_valid & lookup_ok & lk3_perr;
      inc_zeros  <= p3_valid & lookup_ok & p3_write & p3_zero;
      cnt_hits   <= cnt_hits + {31'd0, inc_hits};
      cnt_walks  <= cnt_walks + {31'd0, inc_walks};
      cnt_allocs <= cnt_allocs + {31'd0, inc_allocs};
      cnt_parity <= cnt_parity + {31'd0, inc_parity};
      cnt_zeros  <= cnt_zeros + {31'd0, inc_zeros};
    end
  end

endmodule
