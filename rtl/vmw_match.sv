// ============================================================================
// vmw_match.sv : walk contexts, state machines and searches
// ============================================================================

module vmw_match
  import vmw_pkg::*;
#(
  parameter int CONTEXTS = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // page issue, cycle 1
  input  logic                lk1_valid,

  // miss, cycle 3
  input  logic                mis_valid,
  input  logic                mis_write,
  input  logic                mis_cached,
  input  logic [27:0]         mis_leaf,
  input  logic [7:0]          mis_vol,
  input  logic [31:0]         mis_lba,
  input  logic [3:0]          mis_gen,
  input  logic [27:0]         mis_root,
  input  logic                mis_zero,
  output logic                mr_valid,
  output logic [6:0]          new_ctx,
  output logic                ctx_room,
  output logic                ctx_idle,
  output logic                cnt_walk,
  output logic                cnt_alloc,

  // completion
  input  logic                cpl_room,
  output logic                pick_valid,
  output logic [6:0]          pick_ctx,
  output logic                cp_valid,
  output logic [3:0]          cp_status,
  output logic [63:0]         cp_entry,

  // read issue
  input  logic                axi_up,
  input  logic                axi_flush,
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [6:0]          ar_ctx,
  output logic [39:0]         ar_addr,

  // read return
  input  logic                r_valid,
  output logic                r_ready,
  input  logic [6:0]          r_id,
  input  logic [255:0]        r_data,
  input  logic                r_err,

  // cache queue
  output logic                cq_valid,
  input  logic                cq_ready,
  output logic                cq_fill,
  output logic [6:0]          cq_ctx,
  output logic [7:0]          cq_vol,
  output logic [31:0]         cq_lba,
  output logic [3:0]          cq_gen,
  output logic [27:0]         cq_leaf,
  output logic [255:0]        cq_line,
  input  logic                cq_done_valid,
  input  logic [6:0]          cq_done_ctx,

  // write issue, arbitrated in vmw_alloc
  output logic [CONTEXTS-1:0] wr_req,
  input  logic [CONTEXTS-1:0] wr_grant,
  input  logic                wr_take,
  input  logic [CONTEXTS-1:0] wr_hot,
  output logic [1:0]          wr_kind,
  output logic [27:0]         wr_node,
  output logic [29:0]         wr_entry,
  output logic [17:0]         wr_lba,
  input  logic                b_valid,
  input  logic [6:0]          b_id,
  input  logic                b_err,

  // extent grant
  input  logic                ext_ready,
  input  logic                ext_empty,
  input  logic [27:0]         ext_page,
  output logic                ext_take
);

  localparam int N = CONTEXTS;

  // The miss and allocation keys are held once per group of contexts, so
  // that each compare input drives GROUP comparators.
  localparam int GROUP  = 8;
  localparam int COPIES = (N + GROUP - 1) / GROUP;

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------

  localparam logic [4:0] S_FREE         = 5'd0;
  localparam logic [4:0] S_WALK_ISSUE   = 5'd1;
  localparam logic [4:0] S_WALK_WAIT    = 5'd2;
  localparam logic [4:0] S_FILL_WAIT    = 5'd3;
  localparam logic [4:0] S_WAIT_OWNER   = 5'd4;
  localparam logic [4:0] S_RESTART_WAIT = 5'd5;
  localparam logic [4:0] S_RESTART      = 5'd6;
  localparam logic [4:0] S_CREATE_CHECK = 5'd7;
  localparam logic [4:0] S_ALLOC_CHECK  = 5'd8;
  localparam logic [4:0] S_WRITE_ISSUE  = 5'd9;
  localparam logic [4:0] S_WRITE_WAIT   = 5'd10;
  localparam logic [4:0] S_UPDATE_ISSUE = 5'd11;
  localparam logic [4:0] S_UPDATE_WAIT  = 5'd12;
  localparam logic [4:0] S_DONE         = 5'd13;

  localparam logic [1:0] HOLD_LOAD = 2'(HOLD_CYCLES);

  // --------------------------------------------------------------------------
  // Vector helpers
  // --------------------------------------------------------------------------

  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] x);
    logic [N-1:0] p;
    p = x;
    for (int s = 1; s < N; s = s * 2) begin
      p = p | (p << s);
    end
    return p;
  endfunction

  function automatic logic [N-1:0] first_one(input logic [N-1:0] x);
    return x & ~(prefix_or(x) << 1);
  endfunction

  function automatic logic [N-1:0] rr_pick(input logic [N-1:0] req, input logic [N-1:0] mask);
    logic [N-1:0] high;
    high = req & mask;
    return (|high) ? first_one(high) : first_one(req);
  endfunction

  function automatic logic [N-1:0] rr_mask(input logic [N-1:0] grant);
    return prefix_or(grant) & ~grant;
  endfunction

  function automatic logic [6:0] encode(input logic [N-1:0] hot);
    logic [6:0] idx;
    idx = '0;
    for (int c = 0; c < N; c++) begin
      idx = idx | (hot[c] ? 7'(c) : 7'd0);
    end
    return idx;
  endfunction

  function automatic logic [N-1:0] decode(input logic [6:0] idx);
    logic [N-1:0] hot;
    for (int c = 0; c < N; c++) begin
      hot[c] = (idx == 7'(c));
    end
    return hot;
  endfunction

  function automatic logic [N-1:0] bank_mask(input logic bank);
    logic [N-1:0] m;
    for (int c = 0; c < N; c++) begin
      m[c] = (c % 2 == 1) == bank;
    end
    return m;
  endfunction

  // --------------------------------------------------------------------------
  // Context fields
  // --------------------------------------------------------------------------

  logic [4:0]  state_q   [N];
  logic        own_q     [N];
  logic        dirnode_q [N];
  logic [1:0]  level_q   [N];
  logic [6:0]  waitfor_q [N];
  logic [1:0]  wkind_q   [N];
  logic [3:0]  status_q  [N];
  logic [1:0]  hold_q    [N];

  // key group, loaded only when the context is taken
  logic        write_q   [N];
  logic        zero_q    [N];
  logic [7:0]  vol_q     [N];
  logic [31:0] lba_q     [N];
  logic [3:0]  gen_q     [N];
  logic [27:0] root_q    [N];

  // work group; during leaf creation entry[29:2] holds the new leaf page
  logic [27:0] node_q    [N];
  logic [63:0] entry_q   [N];

  logic [4:0]  state_d   [N];
  logic        own_d     [N];
  logic        dirnode_d [N];
  logic [1:0]  level_d   [N];
  logic [6:0]  waitfor_d [N];
  logic [1:0]  wkind_d   [N];
  logic [3:0]  status_d  [N];
  logic [1:0]  hold_d    [N];
  logic [27:0] node_d    [N];
  logic [63:0] entry_d   [N];
  logic        work_en   [N];

  // --------------------------------------------------------------------------
  // Miss register
  // --------------------------------------------------------------------------

  logic         mr_cached;
  logic         mr_zero;
  logic [7:0]   mr_vol;
  logic [31:11] mr_lba;
  logic [3:0]   mr_gen;
  logic [27:0]  mr_root;
  logic [27:0]  mr_root_page;
  logic [27:0]  mr_leaf;
  logic         mr_write_copy [COPIES];
  logic [7:0]   mr_vol_copy   [COPIES];
  logic [31:0]  mr_lba_copy   [COPIES];

  always_ff @(posedge clk) begin
    if (rst) begin
      mr_valid <= 1'b0;
    end else begin
      mr_valid <= mis_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mis_valid) begin
      mr_cached <= mis_cached;
      mr_zero   <= mis_zero;
      mr_gen    <= mis_gen;
      mr_root   <= mis_root;
      mr_leaf   <= mis_leaf;
    end
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_miss_copy
    always_ff @(posedge clk) begin
      if (mis_valid) begin
        mr_write_copy[k] <= mis_write;
        mr_vol_copy[k]   <= mis_vol;
        mr_lba_copy[k]   <= mis_lba;
      end
    end
  end

  assign mr_vol = mr_vol_copy[0];
  assign mr_lba = mr_lba_copy[0][31:11];

  // The root entry of an LBA lies at root page + LBA[31:27], row LBA[26:20].
  // A context keeps that page in place of the root page, so that the read
  // address of any level is a plain select.
  assign mr_root_page = mr_root + {23'd0, mr_lba[31:27]};

  // --------------------------------------------------------------------------
  // Per-context vectors
  // --------------------------------------------------------------------------

  logic [N-1:0] is_free;
  logic [N-1:0] is_walk_issue;
  logic [N-1:0] is_walking;
  logic [N-1:0] is_update_issue;
  logic [N-1:0] is_alloc_port;
  logic [N-1:0] is_done_ready;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      is_free[c]         = (state_q[c] == S_FREE);
      is_walk_issue[c]   = (state_q[c] == S_WALK_ISSUE);
      is_walking[c]      = (state_q[c] == S_WALK_ISSUE) || (state_q[c] == S_WALK_WAIT);
      is_update_issue[c] = (state_q[c] == S_UPDATE_ISSUE);
      is_alloc_port[c]   = (state_q[c] == S_RESTART) || (state_q[c] == S_CREATE_CHECK)
                           || (state_q[c] == S_ALLOC_CHECK);
      is_done_ready[c]   = (state_q[c] == S_DONE) && (hold_q[c] == 2'd0);
      wr_req[c]          = (state_q[c] == S_WRITE_ISSUE);
    end
  end

  // --------------------------------------------------------------------------
  // Free context pre-selection and room
  // --------------------------------------------------------------------------

  logic         free_valid_q;
  logic [N-1:0] free_hot_q;
  logic [6:0]   free_idx_q;
  logic [N-1:0] free_cand;
  logic [N-1:0] free_next;
  logic [N-1:0] new_hot;
  logic [7:0]   free_cnt_q;
  logic [7:0]   free_cnt_d;
  logic [3:0]   free_above;
  logic [2:0]   issued;
  logic [1:0]   pending;
  logic         pick_fire;

  assign free_cand = is_free & ~(free_valid_q ? free_hot_q : '0);
  assign free_next = first_one(free_cand);
  assign new_hot   = mr_valid ? free_hot_q : '0;
  assign new_ctx   = free_idx_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid_q <= 1'b0;
    end else if (mr_valid || !free_valid_q) begin
      free_valid_q <= |free_cand;
    end
  end

  always_ff @(posedge clk) begin
    if (mr_valid || !free_valid_q) begin
      free_hot_q <= free_next;
      free_idx_q <= encode(free_next);
    end
  end

  assign free_cnt_d = free_cnt_q - {7'd0, mr_valid} + {7'd0, pick_fire};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_cnt_q <= 8'(N);
      free_above <= '0;
      issued     <= '0;
      ctx_idle   <= 1'b0;
    end else begin
      free_cnt_q <= free_cnt_d;
      for (int k = 0; k < 4; k++) begin
        free_above[k] <= (free_cnt_d > 8'(k));
      end
      issued   <= {issued[1:0], lk1_valid};
      ctx_idle <= (free_cnt_d == 8'(N)) && !mis_valid && !pick_fire && !cp_valid;
    end
  end

  // Room for the page that the front end may issue in this cycle (t).
  // free_cnt_q counts the free contexts after edge t, so it holds every miss
  // registered up to cycle t - 1, that is every page issued up to cycle
  // t - 4. The pages of cycles t - 3 to t - 1 (issued) can still take a
  // context at edges t + 1 to t + 3, and only misses take contexts. The page
  // of cycle t, if it misses, is in the miss register in cycle t + 3, when
  // at least free_cnt_q - pending >= 1 contexts are free and not taken by an
  // earlier page. Free contexts before edge t + 3 then number at least one
  // more than the misses of cycle t + 2, so the pre-selection register also
  // holds a free context in cycle t + 3. A page that hits only makes the
  // count low for three cycles.
  assign pending  = {1'b0, issued[0]} + {1'b0, issued[1]} + {1'b0, issued[2]};
  assign ctx_room = free_above[pending];

  // --------------------------------------------------------------------------
  // Return stage
  // --------------------------------------------------------------------------

  // A leaf beat waits here until the cache queue takes it as a fill, so the
  // fields of its fill are selected when it arrives.
  logic         rb_valid;
  logic         rb_fill;
  logic [6:0]   rb_id;
  logic [N-1:0] rb_hot;
  logic         rb_err;
  logic [1:0]   rb_level;
  logic [1:0]   rb_lane;
  logic [255:0] rb_data;
  logic [7:0]   rb_vol;
  logic [31:0]  rb_lba;
  logic [3:0]   rb_gen;
  logic [27:0]  rb_leaf;
  logic         rb_go;
  logic         leaf_go;
  logic         rb_fill_d;
  logic [29:0]  rb_entry;
  logic         unused_rb;
  logic [N-1:0] r_hot;
  logic [1:0]   r_level;
  logic [1:0]   r_lane;
  logic [7:0]   r_vol;
  logic [31:0]  r_lba;
  logic [3:0]   r_gen;
  logic [27:0]  r_leaf;
  logic         r_take;

  assign rb_go     = rb_valid && (!rb_fill || cq_ready);
  assign leaf_go   = rb_fill && cq_ready;
  assign r_ready   = !rb_fill || cq_ready;
  assign r_take    = r_valid && r_ready;
  assign rb_entry  = rb_data[64*rb_lane +: 30];
  assign unused_rb = ^{rb_entry[1], rb_level};
  assign r_hot     = decode(r_id);

  // owner fields of the arriving beat
  always_comb begin
    r_level = '0;
    r_lane  = '0;
    r_vol   = '0;
    r_lba   = '0;
    r_gen   = '0;
    r_leaf  = '0;
    for (int c = 0; c < N; c++) begin
      logic [1:0] lane;
      case (level_q[c])
        LVL_ROOT: lane = lba_q[c][19:18];
        LVL_DIR:  lane = lba_q[c][10:9];
        default:  lane = lba_q[c][1:0];
      endcase
      r_level = r_level | (r_hot[c] ? level_q[c] : 2'd0);
      r_lane  = r_lane | (r_hot[c] ? lane : 2'd0);
      r_vol   = r_vol | (r_hot[c] ? vol_q[c] : 8'd0);
      r_lba   = r_lba | (r_hot[c] ? lba_q[c] : 32'd0);
      r_gen   = r_gen | (r_hot[c] ? gen_q[c] : 4'd0);
      r_leaf  = r_leaf | (r_hot[c] ? node_q[c] : 28'd0);
    end
  end

  always_comb begin
    if (axi_flush) begin
      rb_fill_d = 1'b0;
    end else if (r_take) begin
      rb_fill_d = (r_level == LVL_LEAF) && !r_err;
    end else begin
      rb_fill_d = rb_fill && !rb_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
      rb_fill  <= 1'b0;
    end else begin
      rb_valid <= !axi_flush && (r_take || (rb_valid && !rb_go));
      rb_fill  <= rb_fill_d;
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      rb_id    <= r_id;
      rb_hot   <= r_hot;
      rb_err   <= r_err;
      rb_level <= r_level;
      rb_lane  <= r_lane;
      rb_data  <= r_data;
      rb_vol   <= r_vol;
      rb_lba   <= r_lba;
      rb_gen   <= r_gen;
      rb_leaf  <= r_leaf;
    end
  end

  // --------------------------------------------------------------------------
  // Write response stage
  // --------------------------------------------------------------------------

  logic         bq_valid;
  logic [N-1:0] bq_hot;
  logic         bq_err;

  always_ff @(posedge clk) begin
    if (rst) begin
      bq_valid <= 1'b0;
    end else begin
      bq_valid <= b_valid && !axi_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      bq_hot <= decode(b_id);
      bq_err <= b_err;
    end
  end

  logic [N-1:0] done_hot;

  assign done_hot = cq_done_valid ? decode(cq_done_ctx) : '0;

  // --------------------------------------------------------------------------
  // Miss search
  // --------------------------------------------------------------------------

  // cq_ready arrives late, so it only chooses between the results for a
  // leaf beat that goes to the cache in this cycle and one that stays.
  logic [N-1:0] miss_match;
  logic [N-1:0] fill_hot;
  logic [N-1:0] walk_match;
  logic         walk_any;
  logic         owner_beat;
  logic         miss_any;
  logic         miss_fwd;
  logic         miss_attach;
  logic [6:0]   miss_walk_idx;
  logic [6:0]   miss_any_idx;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      logic hi;
      logic lo;
      hi            = (vol_q[c] == mr_vol_copy[c / GROUP])
                      && (lba_q[c][31:11] == mr_lba_copy[c / GROUP][31:11]);
      lo            = (lba_q[c][10:2] == mr_lba_copy[c / GROUP][10:2]);
      miss_match[c] = own_q[c] && hi && (dirnode_q[c] ? mr_write_copy[c / GROUP] : lo);
    end
  end

  assign fill_hot      = rb_fill ? rb_hot : '0;
  assign walk_match    = miss_match & is_walking & ~fill_hot;
  assign walk_any      = |walk_match;
  assign owner_beat    = |(miss_match & fill_hot);
  assign miss_any      = |miss_match;
  assign miss_fwd      = owner_beat && cq_ready;
  assign miss_attach   = walk_any || (owner_beat && !cq_ready);
  assign miss_walk_idx = walk_any ? encode(first_one(walk_match)) : rb_id;
  assign miss_any_idx  = encode(first_one(miss_match));

  // --------------------------------------------------------------------------
  // Allocation port
  // --------------------------------------------------------------------------

  logic         al_valid;
  logic [N-1:0] al_hot;
  logic [6:0]   al_idx;
  logic         al_create;
  logic         al_alloc;
  logic         al_zero;
  logic         al_dirnode;
  logic [7:0]   al_vol_copy [COPIES];
  logic [31:2]  al_lba_copy [COPIES];
  logic [N-1:0] al_mask;
  logic [N-1:0] al_req;
  logic [N-1:0] al_grant;
  logic         al_g_create;
  logic         al_g_alloc;
  logic         al_g_zero;
  logic         al_g_dirnode;
  logic [7:0]   al_g_vol;
  logic [31:2]  al_g_lba;

  assign al_req   = is_alloc_port & ~(al_valid ? al_hot : '0);
  assign al_grant = rr_pick(al_req, al_mask);

  always_comb begin
    al_g_create  = 1'b0;
    al_g_alloc   = 1'b0;
    al_g_zero    = 1'b0;
    al_g_dirnode = 1'b0;
    al_g_vol     = '0;
    al_g_lba     = '0;
    for (int c = 0; c < N; c++) begin
      al_g_create  = al_g_create | (al_grant[c] && state_q[c] == S_CREATE_CHECK);
      al_g_alloc   = al_g_alloc | (al_grant[c] && state_q[c] == S_ALLOC_CHECK);
      al_g_zero    = al_g_zero | (al_grant[c] && zero_q[c]);
      al_g_dirnode = al_g_dirnode | (al_grant[c] && dirnode_q[c]);
      al_g_vol     = al_g_vol | (al_grant[c] ? vol_q[c] : 8'd0);
      al_g_lba     = al_g_lba | (al_grant[c] ? lba_q[c][31:2] : 30'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      al_valid <= 1'b0;
      al_mask  <= '0;
    end else begin
      al_valid <= |al_req;
      if (|al_req) begin
        al_mask <= rr_mask(al_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    al_hot     <= al_grant;
    al_idx     <= encode(al_grant);
    al_create  <= al_g_create;
    al_alloc   <= al_g_alloc;
    al_zero    <= al_g_zero;
    al_dirnode <= al_g_dirnode;
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_alloc_copy
    always_ff @(posedge clk) begin
      al_vol_copy[k] <= al_g_vol;
      al_lba_copy[k] <= al_g_lba;
    end
  end

  logic [N-1:0] al_block;
  logic         al_blocked;
  logic         al_lose;
  logic         al_clear;
  logic         al_need_ext;
  logic [6:0]   al_wait_idx;
  logic [63:0]  al_entry;
  logic         al_giveup;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      logic hi;
      logic lo;
      hi          = own_q[c] && (vol_q[c] == al_vol_copy[c / GROUP])
                    && (lba_q[c][31:11] == al_lba_copy[c / GROUP][31:11]);
      lo          = (lba_q[c][10:2] == al_lba_copy[c / GROUP][10:2]);
      al_block[c] = hi && (dirnode_q[c] || lo) && !al_hot[c];
    end
  end

  // A restart that meets the miss of the same cycle on its directory line
  // gives way to it, or both could become owners of one line. A leaf is
  // created only by a directory node, after its second pass here, so the
  // extent is taken then.
  assign al_blocked  = |al_block;
  assign al_lose     = mr_valid && !al_alloc && !al_create && (mr_vol == al_vol_copy[0])
                       && (mr_lba[31:11] == al_lba_copy[0][31:11]);
  assign al_clear    = al_valid && !al_blocked && !al_lose;
  assign al_need_ext = (al_create && al_dirnode) || (al_alloc && !al_zero);
  assign ext_take    = al_clear && al_need_ext && ext_ready;
  assign al_wait_idx = al_blocked ? encode(first_one(al_block)) : free_idx_q;
  assign al_entry    = al_zero ? {62'd0, LEAF_ZERO} : {34'd0, ext_page, LEAF_MAPPED};
  assign al_giveup   = al_valid && (al_blocked || al_lose) && (al_create || al_alloc);

  // --------------------------------------------------------------------------
  // Read arbiter
  // --------------------------------------------------------------------------

  // A granted context is in WALK_WAIT at once. Its address is selected in
  // the next cycle and drives the port from a register.
  logic         ar_a_valid;
  logic [N-1:0] ar_a_hot;
  logic [6:0]   ar_a_idx;
  logic         ar_b_valid;
  logic         ar_a_load;
  logic         ar_b_load;
  logic         ar_sent;
  logic [N-1:0] ar_mask;
  logic [N-1:0] ar_grant;
  logic [1:0]   ar_level;
  logic [27:0]  ar_node;
  logic [31:0]  ar_lba;
  logic [6:0]   ar_row;

  assign ar_valid  = ar_b_valid && axi_up;
  assign ar_sent   = ar_valid && ar_ready;
  assign ar_b_load = ar_a_valid && (!ar_b_valid || ar_sent);
  assign ar_a_load = (!ar_a_valid || ar_b_load) && !axi_flush;
  assign ar_grant  = rr_pick(is_walk_issue, ar_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_a_valid <= 1'b0;
      ar_b_valid <= 1'b0;
      ar_mask    <= '0;
    end else if (axi_flush) begin
      ar_a_valid <= 1'b0;
      ar_b_valid <= 1'b0;
    end else begin
      if (ar_a_load) begin
        ar_a_valid <= |is_walk_issue;
        if (|is_walk_issue) begin
          ar_mask <= rr_mask(ar_grant);
        end
      end
      if (ar_b_load) begin
        ar_b_valid <= 1'b1;
      end else if (ar_sent) begin
        ar_b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_a_load) begin
      ar_a_hot <= ar_grant;
      ar_a_idx <= encode(ar_grant);
    end
  end

  always_comb begin
    ar_level = '0;
    ar_node  = '0;
    ar_lba   = '0;
    for (int c = 0; c < N; c++) begin
      ar_level = ar_level | (ar_a_hot[c] ? level_q[c] : 2'd0);
      ar_node  = ar_node | (ar_a_hot[c] ? node_q[c] : 28'd0);
      ar_lba   = ar_lba | (ar_a_hot[c] ? lba_q[c] : 32'd0);
    end
    case (ar_level)
      LVL_ROOT: ar_row = ar_lba[26:20];
      LVL_DIR:  ar_row = ar_lba[17:11];
      default:  ar_row = ar_lba[8:2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (ar_b_load) begin
      ar_ctx  <= ar_a_idx;
      ar_addr <= {ar_node, ar_row, 5'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Update arbiter and cache queue push
  // --------------------------------------------------------------------------

  // The cache takes every cq_valid, so a push is driven only with cq_ready.
  // A granted context is in UPDATE_WAIT at once, its fields are selected in
  // the next cycle, and a fill goes ahead of a waiting update.
  logic         up_a_valid;
  logic [N-1:0] up_a_hot;
  logic [6:0]   up_a_idx;
  logic         up_b_valid;
  logic [6:0]   up_b_idx;
  logic [7:0]   up_vol;
  logic [31:0]  up_lba;
  logic [3:0]   up_gen;
  logic [27:0]  up_leaf;
  logic [29:0]  up_entry;
  logic [20:0]  fill_copy;
  logic         up_a_load;
  logic         up_b_load;
  logic         up_sent;
  logic [N-1:0] up_mask;
  logic [N-1:0] up_grant;
  logic [7:0]   up_s_vol;
  logic [31:0]  up_s_lba;
  logic [3:0]   up_s_gen;
  logic [27:0]  up_s_leaf;
  logic [29:0]  up_s_entry;

  assign up_sent      = up_b_valid && !rb_fill && cq_ready;
  assign up_b_load    = up_a_valid && (!up_b_valid || up_sent);
  assign up_a_load    = !up_a_valid || up_b_load;
  assign up_grant     = rr_pick(is_update_issue, up_mask);

  always_comb begin
    up_s_vol   = '0;
    up_s_lba   = '0;
    up_s_gen   = '0;
    up_s_leaf  = '0;
    up_s_entry = '0;
    for (int c = 0; c < N; c++) begin
      up_s_vol   = up_s_vol | (up_a_hot[c] ? vol_q[c] : 8'd0);
      up_s_lba   = up_s_lba | (up_a_hot[c] ? lba_q[c] : 32'd0);
      up_s_gen   = up_s_gen | (up_a_hot[c] ? gen_q[c] : 4'd0);
      up_s_leaf  = up_s_leaf | (up_a_hot[c] ? node_q[c] : 28'd0);
      up_s_entry = up_s_entry | (up_a_hot[c] ? entry_q[c][29:0] : 30'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up_a_valid <= 1'b0;
      up_b_valid <= 1'b0;
      fill_copy  <= '0;
      up_mask    <= '0;
    end else begin
      if (up_a_load) begin
        up_a_valid <= |is_update_issue;
        if (|is_update_issue) begin
          up_mask <= rr_mask(up_grant);
        end
      end
      up_b_valid <= up_b_load || (up_b_valid && !up_sent);
      fill_copy  <= {21{rb_fill_d}};
    end
  end

  always_ff @(posedge clk) begin
    if (up_a_load) begin
      up_a_hot <= up_grant;
      up_a_idx <= encode(up_grant);
    end
    if (up_b_load) begin
      up_b_idx <= up_a_idx;
      up_vol   <= up_s_vol;
      up_lba   <= up_s_lba;
      up_gen   <= up_s_gen;
      up_leaf  <= up_s_leaf;
      up_entry <= up_s_entry;
    end
  end

  // One gate from the registers to each port. Copies of rb_fill select
  // 16 bits each. An update shows its entry in every lane, because the cache
  // writes only the bank of its page.
  logic [78:0] cq_fields;

  assign cq_valid = (rb_fill || up_b_valid) && cq_ready;
  assign cq_fill  = rb_fill;
  assign {cq_ctx, cq_vol, cq_lba, cq_gen, cq_leaf} = cq_fields;

  always_comb begin
    logic [78:0] fill_fields;
    logic [78:0] update_fields;
    fill_fields   = {rb_id, rb_vol, rb_lba, rb_gen, rb_leaf};
    update_fields = {up_b_idx, up_vol, up_lba, up_gen, up_leaf};
    for (int b = 0; b < 79; b++) begin
      cq_fields[b] = fill_copy[16 + b / 16] ? fill_fields[b] : update_fields[b];
    end
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 64; b++) begin
        if (b < 30) begin
          cq_line[64*l + b] = fill_copy[(64*l + b) / 16] ? rb_data[64*l + b] : up_entry[b];
        end else begin
          cq_line[64*l + b] = fill_copy[(64*l + b) / 16] && rb_data[64*l + b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write fields for vmw_alloc
  // --------------------------------------------------------------------------

  always_comb begin
    wr_kind  = '0;
    wr_node  = '0;
    wr_entry = '0;
    wr_lba   = '0;
    for (int c = 0; c < N; c++) begin
      wr_kind  = wr_kind | (wr_hot[c] ? wkind_q[c] : 2'd0);
      wr_node  = wr_node | (wr_hot[c] ? node_q[c] : 28'd0);
      wr_entry = wr_entry | (wr_hot[c] ? entry_q[c][29:0] : 30'd0);
      wr_lba   = wr_lba | (wr_hot[c] ? lba_q[c][17:0] : 18'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Completion pick
  // --------------------------------------------------------------------------

  logic [N-1:0] pick_req;
  logic [N-1:0] pick_cand;
  logic [N-1:0] pick_hot;
  logic [N-1:0] pick_mask;
  logic [N-1:0] cp_hot;
  logic [6:0]   cp_ctx;

  // The miss writes bank new_ctx[0] of the context memory in this cycle.
  // cpl_room only gates the result of the pick.
  assign pick_req   = is_done_ready & ~(mr_valid ? bank_mask(free_idx_q[0]) : '0);
  assign pick_cand  = rr_pick(pick_req, pick_mask);
  assign pick_fire  = cpl_room && |pick_req;
  assign pick_hot   = cpl_room ? pick_cand : '0;
  assign pick_valid = pick_fire;
  assign pick_ctx   = encode(pick_cand);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_mask <= '0;
      cp_valid  <= 1'b0;
    end else begin
      cp_valid <= pick_fire;
      if (pick_fire) begin
        pick_mask <= rr_mask(pick_cand);
      end
    end
  end

  always_ff @(posedge clk) begin
    cp_hot <= pick_hot;
    cp_ctx <= pick_ctx;
  end

  always_comb begin
    cp_status = '0;
    cp_entry  = '0;
    for (int c = 0; c < N; c++) begin
      cp_status = cp_status | (cp_hot[c] ? status_q[c] : 4'd0);
      cp_entry  = cp_entry | (cp_hot[c] ? entry_q[c] : 64'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Releases: the pick of the last cycle and a give-up
  // --------------------------------------------------------------------------

  logic       gu_valid;
  logic [6:0] gu_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      gu_valid <= 1'b0;
    end else begin
      gu_valid <= al_giveup;
    end
  end

  always_ff @(posedge clk) begin
    gu_ctx <= al_idx;
  end

  // --------------------------------------------------------------------------
  // Context next state
  // --------------------------------------------------------------------------

  logic [27:0] new_node;
  logic [1:0]  new_level;
  logic        miss_walks;
  logic        restart_walks;

  assign new_node  = mr_cached ? mr_leaf : mr_root_page;
  assign new_level = mr_cached ? LVL_LEAF : LVL_ROOT;

  always_comb begin
    miss_walks    = 1'b0;
    restart_walks = 1'b0;
    for (int c = 0; c < N; c++) begin
      logic        node_ld_new;
      logic        node_ld_beat;
      logic        node_ld_leaf;
      logic        node_ld_root;
      logic        ent_ld_lane;
      logic        ent_ld_alloc;
      logic        ent_ld_zero;
      logic        ent_ld_leaf;
      logic [1:0]  lane_idx;
      logic [63:0] lane;
      logic        released;
      logic        al_me;
      logic        b_me;
      logic        r_me;
      logic        flushable;

      state_d[c]   = state_q[c];
      own_d[c]     = own_q[c];
      dirnode_d[c] = dirnode_q[c];
      level_d[c]   = level_q[c];
      waitfor_d[c] = waitfor_q[c];
      wkind_d[c]   = wkind_q[c];
      status_d[c]  = status_q[c];
      hold_d[c]    = hold_q[c];

      node_ld_new  = 1'b0;
      node_ld_beat = 1'b0;
      node_ld_leaf = 1'b0;
      node_ld_root = 1'b0;
      ent_ld_lane  = 1'b0;
      ent_ld_alloc = 1'b0;
      ent_ld_zero  = 1'b0;
      ent_ld_leaf  = 1'b0;

      lane_idx  = new_hot[c] ? mr_lba_copy[c / GROUP][1:0] : lba_q[c][1:0];
      lane      = rb_data[64*lane_idx +: 64];
      released  = (cp_valid && waitfor_q[c] == cp_ctx) || (gu_valid && waitfor_q[c] == gu_ctx);
      al_me     = al_valid && al_hot[c];
      b_me      = bq_valid && bq_hot[c];
      r_me      = rb_go && rb_hot[c];
      flushable = (state_q[c] == S_WALK_ISSUE) || (state_q[c] == S_WALK_WAIT)
                  || (state_q[c] == S_WRITE_ISSUE) || (state_q[c] == S_WRITE_WAIT);

      if (axi_flush && flushable) begin
        state_d[c]  = S_DONE;
        status_d[c] = ST_MEMORY_ERROR;
        hold_d[c]   = 2'd0;
      end else begin
        case (state_q[c])
          S_FREE: begin
            if (new_hot[c]) begin
              own_d[c]     = 1'b0;
              dirnode_d[c] = 1'b0;
              level_d[c]   = new_level;
              hold_d[c]    = 2'd0;
              node_ld_new  = 1'b1;
              // The entry loads whatever the search decides, which keeps the
              // decision off the 64 entry inputs. Every other outcome loads
              // it again before use or answers with a zero payload.
              ent_ld_lane  = 1'b1;
              if (miss_fwd) begin
                waitfor_d[c] = rb_id;
                if (mr_write_copy[c / GROUP] && (lane[1:0] != LEAF_MAPPED)
                    && !(lane[1:0] == LEAF_ZERO && mr_zero)) begin
                  state_d[c] = S_RESTART_WAIT;
                end else begin
                  state_d[c]  = S_DONE;
                  status_d[c] = read_status(lane[1:0]);
                end
              end else if (miss_attach) begin
                state_d[c]   = S_WAIT_OWNER;
                waitfor_d[c] = miss_walk_idx;
              end else if (miss_any) begin
                state_d[c]   = S_RESTART_WAIT;
                waitfor_d[c] = miss_any_idx;
              end else if (mr_write_copy[c / GROUP] && mr_cached) begin
                state_d[c] = S_ALLOC_CHECK;
                own_d[c]   = 1'b1;
              end else begin
                state_d[c] = S_WALK_ISSUE;
                own_d[c]   = 1'b1;
                miss_walks = 1'b1;
              end
            end
          end

          S_WALK_ISSUE: begin
            if (ar_a_load && ar_grant[c]) begin
              state_d[c] = S_WALK_WAIT;
            end
          end

          S_WALK_WAIT: begin
            if (r_me) begin
              if (rb_err) begin
                state_d[c]  = S_DONE;
                status_d[c] = ST_MEMORY_ERROR;
                hold_d[c]   = 2'd0;
              end else if (level_q[c] == LVL_LEAF) begin
                state_d[c]  = S_FILL_WAIT;
                ent_ld_lane = 1'b1;
              end else if (rb_entry[0]) begin
                // a directory node that finds the leaf linked walks on as the
                // owner of its line
                state_d[c]   = S_WALK_ISSUE;
                dirnode_d[c] = 1'b0;
                level_d[c]   = (level_q[c] == LVL_ROOT) ? LVL_DIR : LVL_LEAF;
                node_ld_beat = 1'b1;
              end else if (level_q[c] == LVL_ROOT) begin
                state_d[c]  = S_DONE;
                status_d[c] = ST_NO_DIRECTORY;
                hold_d[c]   = 2'd0;
              end else if (write_q[c]) begin
                state_d[c] = S_CREATE_CHECK;
              end else begin
                state_d[c]  = S_DONE;
                status_d[c] = ST_UNMAPPED;
                hold_d[c]   = 2'd0;
                ent_ld_zero = 1'b1;
              end
            end
          end

          S_FILL_WAIT: begin
            if (done_hot[c]) begin
              if (write_q[c] && (entry_q[c][1:0] != LEAF_MAPPED)
                  && !(entry_q[c][1:0] == LEAF_ZERO && zero_q[c])) begin
                state_d[c] = S_ALLOC_CHECK;
              end else begin
                state_d[c]  = S_DONE;
                status_d[c] = read_status(entry_q[c][1:0]);
                hold_d[c]   = HOLD_LOAD;
              end
            end
          end

          S_WAIT_OWNER: begin
            if (leaf_go && waitfor_q[c] == rb_id) begin
              ent_ld_lane = 1'b1;
              if (write_q[c] && (lane[1:0] != LEAF_MAPPED) && !(lane[1:0] == LEAF_ZERO && zero_q[c])) begin
                state_d[c] = S_RESTART_WAIT;
              end else begin
                state_d[c]  = S_DONE;
                status_d[c] = read_status(lane[1:0]);
                hold_d[c]   = 2'd0;
              end
            end else if (released) begin
              state_d[c] = S_RESTART;
            end
          end

          S_RESTART_WAIT: begin
            if (released) begin
              state_d[c] = S_RESTART;
            end
          end

          S_RESTART: begin
            if (al_me) begin
              if (al_clear) begin
                state_d[c]    = S_WALK_ISSUE;
                own_d[c]      = 1'b1;
                dirnode_d[c]  = 1'b0;
                restart_walks = 1'b1;
                if (level_q[c] != LVL_LEAF) begin
                  level_d[c]   = LVL_ROOT;
                  node_ld_root = 1'b1;
                end
              end else begin
                state_d[c]   = S_RESTART_WAIT;
                waitfor_d[c] = al_wait_idx;
              end
            end
          end

          // First pass: the context becomes the directory node and reads the
          // directory entry again, since the entry that sent it here may have
          // been read before another context linked the leaf. Second pass,
          // after that read found no leaf: create it.
          S_CREATE_CHECK: begin
            if (al_me) begin
              if (!al_clear) begin
                state_d[c]   = S_RESTART_WAIT;
                own_d[c]     = 1'b0;
                dirnode_d[c] = 1'b0;
                waitfor_d[c] = al_wait_idx;
              end else if (!dirnode_q[c]) begin
                state_d[c]   = S_WALK_ISSUE;
                dirnode_d[c] = 1'b1;
              end else if (ext_ready) begin
                state_d[c]  = S_WRITE_ISSUE;
                wkind_d[c]  = WR_ZERO;
                ent_ld_leaf = 1'b1;
              end else if (ext_empty) begin
                state_d[c]  = S_DONE;
                status_d[c] = ST_NO_SPACE;
                hold_d[c]   = 2'd0;
              end
            end
          end

          S_ALLOC_CHECK: begin
            if (al_me) begin
              if (!al_clear) begin
                state_d[c]   = S_RESTART_WAIT;
                own_d[c]     = 1'b0;
                waitfor_d[c] = al_wait_idx;
              end else if (zero_q[c] || ext_ready) begin
                state_d[c]   = S_WRITE_ISSUE;
                wkind_d[c]   = WR_ENTRY;
                ent_ld_alloc = 1'b1;
              end else if (ext_empty) begin
                state_d[c]  = S_DONE;
                status_d[c] = ST_NO_SPACE;
                hold_d[c]   = 2'd0;
              end
            end
          end

          S_WRITE_ISSUE: begin
            if (wr_take && wr_grant[c]) begin
              state_d[c] = S_WRITE_WAIT;
            end
          end

          S_WRITE_WAIT: begin
            if (b_me) begin
              if (bq_err) begin
                state_d[c]  = S_DONE;
                status_d[c] = ST_MEMORY_ERROR;
                hold_d[c]   = 2'd0;
              end else if (wkind_q[c] == WR_ZERO) begin
                state_d[c] = S_WRITE_ISSUE;
                wkind_d[c] = WR_LINK;
              end else if (wkind_q[c] == WR_LINK) begin
                state_d[c]   = S_ALLOC_CHECK;
                dirnode_d[c] = 1'b0;
                level_d[c]   = LVL_LEAF;
                node_ld_leaf = 1'b1;
              end else begin
                state_d[c] = S_UPDATE_ISSUE;
              end
            end
          end

          S_UPDATE_ISSUE: begin
            if (up_a_load && up_grant[c]) begin
              state_d[c] = S_UPDATE_WAIT;
            end
          end

          S_UPDATE_WAIT: begin
            if (done_hot[c]) begin
              state_d[c]  = S_DONE;
              status_d[c] = read_status(entry_q[c][1:0]);
              hold_d[c]   = HOLD_LOAD;
            end
          end

          S_DONE: begin
            if (pick_hot[c]) begin
              state_d[c]   = S_FREE;
              own_d[c]     = 1'b0;
              dirnode_d[c] = 1'b0;
            end else if (hold_q[c] != 2'd0) begin
              hold_d[c] = hold_q[c] - 2'd1;
            end
          end

          default: begin
            state_d[c] = S_FREE;
            own_d[c]   = 1'b0;
          end
        endcase
      end

      // work group inputs
      if (node_ld_new) begin
        node_d[c] = new_node;
      end else if (node_ld_beat) begin
        node_d[c] = rb_entry[29:2];
      end else if (node_ld_leaf) begin
        node_d[c] = entry_q[c][29:2];
      end else if (node_ld_root) begin
        node_d[c] = root_q[c];
      end else begin
        node_d[c] = node_q[c];
      end

      if (ent_ld_lane) begin
        entry_d[c] = lane;
      end else if (ent_ld_alloc) begin
        entry_d[c] = al_entry;
      end else if (ent_ld_leaf) begin
        entry_d[c] = {34'd0, ext_page, 2'b00};
      end else if (ent_ld_zero) begin
        entry_d[c] = '0;
      end else begin
        entry_d[c] = entry_q[c];
      end

      // The gate opens on registered events that may load the group; the
      // decision itself arrives too late for the gate and picks the data.
      work_en[c] = new_hot[c] || al_me || (rb_valid && rb_hot[c]) || b_me
                   || ((state_q[c] == S_WAIT_OWNER) && rb_fill && (waitfor_q[c] == rb_id));
    end
  end

  // --------------------------------------------------------------------------
  // Context registers
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < N; g++) begin : g_ctx
    logic key_clk;
    logic work_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[g]   <= S_FREE;
        own_q[g]     <= 1'b0;
        dirnode_q[g] <= 1'b0;
      end else begin
        state_q[g]   <= state_d[g];
        own_q[g]     <= own_d[g];
        dirnode_q[g] <= dirnode_d[g];
      end
    end

    always_ff @(posedge clk) begin
      level_q[g]   <= level_d[g];
      waitfor_q[g] <= waitfor_d[g];
      wkind_q[g]   <= wkind_d[g];
      status_q[g]  <= status_d[g];
      hold_q[g]    <= hold_d[g];
    end

    // The key group loads only when the context is taken, so it needs no
    // hold path; the work group has one and a gate of its own.
    vmw_clock_gate u_gate_key (
      .clk     (clk),
      .en      (new_hot[g]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    vmw_clock_gate u_gate_work (
      .clk     (clk),
      .en      (work_en[g]),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (work_clk)
    );

    logic        write_r;
    logic        zero_r;
    logic [7:0]  vol_r;
    logic [31:0] lba_r;
    logic [3:0]  gen_r;
    logic [27:0] root_r;
    logic [27:0] node_r;
    logic [63:0] entry_r;

    always_ff @(posedge key_clk) begin
      write_r <= mr_write_copy[g / GROUP];
      zero_r  <= mr_zero;
      vol_r   <= mr_vol_copy[g / GROUP];
      lba_r   <= mr_lba_copy[g / GROUP];
      gen_r   <= mr_gen;
      root_r  <= mr_root_page;
    end

    always_ff @(posedge work_clk) begin
      node_r  <= node_d[g];
      entry_r <= entry_d[g];
    end

    assign write_q[g] = write_r;
    assign zero_q[g]  = zero_r;
    assign vol_q[g]   = vol_r;
    assign lba_q[g]   = lba_r;
    assign gen_q[g]   = gen_r;
    assign root_q[g]  = root_r;
    assign node_q[g]  = node_r;
    assign entry_q[g] = entry_r;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // a miss and a restart can both start a walk in one cycle
  logic [2:0] walk_pend;
  logic [2:0] walk_sum;

  assign walk_sum = walk_pend + {2'd0, miss_walks} + {2'd0, restart_walks};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pend <= '0;
      cnt_walk  <= 1'b0;
      cnt_alloc <= 1'b0;
    end else begin
      cnt_walk  <= (walk_sum != 3'd0);
      walk_pend <= (walk_sum != 3'd0) ? walk_sum - 3'd1 : 3'd0;
      cnt_alloc <= ext_take;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  a_free_ready: assert property (@(posedge clk) disable iff (rst) mr_valid |-> free_valid_q);
  a_room_kept:  assert property (@(posedge clk) disable iff (rst) mr_valid |-> (free_cnt_q != 8'd0));

endmodule
