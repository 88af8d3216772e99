// ============================================================================
// tb_lookup.sv : front end, map cache and response FIFO testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_lookup;
  import vmw_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         zv_valid;
  logic [7:0]   zv_tag;
  logic [8:0]   zv_index;
  logic         zv_zero;
  logic         zv_pop;
  logic [7:0]   zv_own_tag;
  logic         zv_own_held;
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
  logic         ctx_room = 1'b1;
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
  logic         cnt_walk = 1'b0;
  logic         cnt_alloc = 1'b0;
  logic         rsp_room;
  logic         cpl_room;
  logic         hit_valid;
  logic [127:0] hit_word;
  logic         cpl_valid;
  logic [127:0] cpl_word;
  logic         fr_push_valid;
  logic [27:0]  fr_push_page;
  logic         fr_full = 1'b0;
  logic [8:0]   fr_count = 9'h1a5;
  logic         axi_up = 1'b0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [127:0] rsp_data;
  logic         cq_valid = 1'b0;
  logic         cq_ready;
  logic         cq_fill = 1'b0;
  logic [6:0]   cq_ctx = '0;
  logic [7:0]   cq_vol = '0;
  logic [31:0]  cq_lba = '0;
  logic [3:0]   cq_gen = '0;
  logic [27:0]  cq_leaf = '0;
  logic [255:0] cq_line = '0;
  logic         cq_done_valid;
  logic [6:0]   cq_done_ctx;

  vmw_front u_front (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .req_valid (req_valid), .req_ready (req_ready), .req_data (req_data),
    .zv_valid (zv_valid), .zv_tag (zv_tag), .zv_index (zv_index), .zv_zero (zv_zero), .zv_pop (zv_pop),
    .zv_own_tag (zv_own_tag), .zv_own_held (zv_own_held),
    .fill_claim (fill_claim), .lk1_valid (lk1_valid), .lk1_bank (lk1_bank), .lk1_set (lk1_set),
    .lk2_vol (lk2_vol), .lk2_tag (lk2_tag), .lk3_gen (lk3_gen), .lk3_hit (lk3_hit),
    .lk3_entry (lk3_entry), .lk3_leaf (lk3_leaf), .lk3_perr (lk3_perr),
    .sweep_start (sweep_start), .sweep_busy (sweep_busy), .cache_idle (cache_idle),
    .ctx_room (ctx_room), .ctx_idle (ctx_idle),
    .mis_valid (mis_valid), .mis_write (mis_write), .mis_cached (mis_cached), .mis_entry (mis_entry),
    .mis_leaf (mis_leaf), .mis_vol (mis_vol), .mis_lba (mis_lba), .mis_gen (mis_gen), .mis_root (mis_root),
    .mis_zero (mis_zero), .mis_tag (mis_tag), .mis_index (mis_index),
    .cnt_walk (cnt_walk), .cnt_alloc (cnt_alloc),
    .rsp_room (rsp_room), .hit_valid (hit_valid), .hit_word (hit_word),
    .fr_push_valid (fr_push_valid), .fr_push_page (fr_push_page), .fr_full (fr_full), .fr_count (fr_count),
    .axi_up (axi_up)
  );

  vmw_cache u_cache (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .fill_claim (fill_claim), .lk1_valid (lk1_valid), .lk1_bank (lk1_bank), .lk1_set (lk1_set),
    .lk2_vol (lk2_vol), .lk2_tag (lk2_tag), .lk3_gen (lk3_gen), .lk3_hit (lk3_hit),
    .lk3_entry (lk3_entry), .lk3_leaf (lk3_leaf), .lk3_perr (lk3_perr),
    .cq_valid (cq_valid), .cq_ready (cq_ready), .cq_fill (cq_fill), .cq_ctx (cq_ctx), .cq_vol (cq_vol),
    .cq_lba (cq_lba), .cq_gen (cq_gen), .cq_leaf (cq_leaf), .cq_line (cq_line),
    .cq_done_valid (cq_done_valid), .cq_done_ctx (cq_done_ctx),
    .sweep_start (sweep_start), .sweep_busy (sweep_busy), .cache_idle (cache_idle)
  );

  vmw_rsp u_rsp (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .hit_valid (hit_valid), .hit_word (hit_word), .cpl_valid (cpl_valid), .cpl_word (cpl_word),
    .rsp_room (rsp_room), .cpl_room (cpl_room),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data)
  );

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;
  int cyc = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("check failed at edge %0d: %s", cyc, what);
    end
  endtask

  // Response and miss records
  typedef struct {
    logic [127:0] word;
    int           edge_no;
  } rsp_t;

  typedef struct {
    logic        write;
    logic        cached;
    logic [63:0] entry;
    logic [27:0] leaf;
    logic [7:0]  vol;
    logic [31:0] lba;
    logic [3:0]  gen;
    logic [27:0] root;
    logic        zero;
    logic [7:0]  tag;
    logic [8:0]  index;
  } miss_t;

  rsp_t         got[$];
  miss_t        misses[$];
  logic [127:0] cpl_pending[$];
  int           hs_edge = -1;
  int           rise_edge = -1;
  int           pops = 0;
  int           sweep_pulses = 0;
  int           sweep_cycles = 0;
  int           free_pushes = 0;
  logic [27:0]  free_page;
  bit           ctx_hold = 1'b0;
  bit           auto_cpl = 1'b1;
  int           claim_errors = 0;

  // Verdicts offered to the sequencer, oldest first
  typedef struct {
    logic [7:0] tag;
    logic [8:0] index;
    logic       zero;
  } verdict_t;

  verdict_t verdicts[$];

  always @* begin
    zv_valid = verdicts.size() != 0;
    zv_tag   = 8'h00;
    zv_index = 9'h000;
    zv_zero  = 1'b0;
    zv_own_held = 1'b0;
    foreach (verdicts[i]) begin
      if (verdicts[i].tag == zv_own_tag) zv_own_held = 1'b1;
    end
    if (verdicts.size() != 0) begin
      zv_tag   = verdicts[0].tag;
      zv_index = verdicts[0].index;
      zv_zero  = verdicts[0].zero;
    end
  end

  // Walk engine stand-in: a completion is picked on cpl_room and driven two
  // cycles later.
  logic         pick_d1 = 1'b0;
  logic         pick_d2 = 1'b0;
  logic [127:0] pick_w1 = '0;
  logic [127:0] pick_w2 = '0;

  assign cpl_valid = pick_d2;
  assign cpl_word  = pick_w2;
  assign ctx_idle  = !ctx_hold && cpl_pending.size() == 0 && !pick_d1 && !pick_d2;

  always @(posedge clk) begin
    cyc++;
    if (req_valid && req_ready) begin
      hs_edge = cyc;
    end
    if (rsp_valid && rsp_ready) begin
      got.push_back('{word: rsp_data, edge_no: cyc});
    end
    if (zv_pop) begin
      check(verdicts.size() != 0, "zv_pop with no verdict");
      void'(verdicts.pop_front());
      pops++;
    end
    if (sweep_start) begin
      sweep_pulses++;
    end
    if (sweep_busy) begin
      sweep_cycles++;
    end
    if (fr_push_valid) begin
      free_pushes++;
      free_page = fr_push_page;
    end
    if (lk1_valid && fill_claim) begin
      claim_errors++;
    end
    if (mis_valid) begin
      misses.push_back('{write: mis_write, cached: mis_cached, entry: mis_entry, leaf: mis_leaf,
                         vol: mis_vol, lba: mis_lba, gen: mis_gen, root: mis_root, zero: mis_zero,
                         tag: mis_tag, index: mis_index});
      if (auto_cpl) begin
        cpl_pending.push_back({64'd0, 38'd0, 1'b0, 4'd0, ST_UNMAPPED, mis_index, mis_tag});
      end
    end
    pick_d2 <= pick_d1;
    pick_w2 <= pick_w1;
    if (cpl_room && cpl_pending.size() != 0) begin
      pick_d1 <= 1'b1;
      pick_w1 <= cpl_pending.pop_front();
    end else begin
      pick_d1 <= 1'b0;
    end
  end

  // First rise of rsp_valid after a handshake, sampled between edges
  always @(negedge clk) begin
    if (rsp_valid && rise_edge < 0) begin
      rise_edge = cyc;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  function automatic logic [127:0] d_rw(input logic [1:0] op, input logic [7:0] tag, input logic [7:0] vol,
                                        input logic [31:0] lba, input logic [8:0] length);
    logic [127:0] d = '0;
    d[1:0]   = op;
    d[15:8]  = tag;
    d[23:16] = vol;
    d[55:24] = lba;
    d[64:56] = length;
    return d;
  endfunction

  function automatic logic [127:0] d_vol_write(input logic [7:0] tag, input logic [7:0] vol,
                                               input logic [31:0] size, input logic [27:0] root,
                                               input logic valid);
    logic [127:0] d = '0;
    d[1:0]   = OP_CONFIG_WRITE;
    d[3:2]   = CFG_VOLUME;
    d[15:8]  = tag;
    d[23:16] = vol;
    d[55:24] = size;
    d[83:56] = root;
    d[84]    = valid;
    return d;
  endfunction

  function automatic logic [127:0] d_cfg(input logic [1:0] op, input logic [1:0] target, input logic [7:0] tag,
                                         input logic [7:0] vol, input logic [31:0] lba);
    logic [127:0] d = '0;
    d[1:0]   = op;
    d[3:2]   = target;
    d[15:8]  = tag;
    d[23:16] = vol;
    d[55:24] = lba;
    return d;
  endfunction

  task automatic send(input logic [127:0] d);
    @(negedge clk);
    req_valid = 1'b1;
    req_data  = d;
    forever begin
      @(posedge clk);
      if (req_ready) begin
        break;
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic wait_rsp(input int n, input int limit = 3000);
    int waited = 0;
    while (got.size() < n && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(got.size() >= n, $sformatf("expected %0d responses, saw %0d", n, got.size()));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_idle(input int cycles = 20);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic logic [3:0] f_status(input logic [127:0] w);
    return w[20:17];
  endfunction

  // Pushes a queue entry and waits for its done
  task automatic cq_push(input logic fill, input logic [6:0] ctx, input logic [7:0] vol, input logic [31:0] lba,
                         input logic [3:0] gen, input logic [27:0] leaf, input logic [255:0] line);
    int waited = 0;
    @(negedge clk);
    while (!cq_ready) begin
      @(negedge clk);
    end
    cq_valid = 1'b1;
    cq_fill  = fill;
    cq_ctx   = ctx;
    cq_vol   = vol;
    cq_lba   = lba;
    cq_gen   = gen;
    cq_leaf  = leaf;
    cq_line  = line;
    @(negedge clk);
    cq_valid = 1'b0;
    while (!(cq_done_valid && cq_done_ctx == ctx) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 100, "cq_done not seen");
  endtask

  function automatic logic [63:0] entry_of(input logic [1:0] state, input logic [27:0] page);
    return {34'd0, page, state};
  endfunction

  // Line of four entries for the 256-page run, one per bank
  function automatic logic [255:0] run_line(input logic [31:0] lba);
    logic [255:0] line;
    for (int i = 0; i < 4; i++) begin
      line[64*i +: 64] = entry_of(LEAF_MAPPED, 28'h0100000 + lba[27:0] + 28'(i));
    end
    return line;
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int          exp_hits = 0;
  int          exp_zeros = 0;
  logic [255:0] line_a;
  logic [63:0] e0;
  logic [63:0] e1;
  logic [63:0] e2;
  logic [63:0] e3;
  int          base;
  int          ready_edge;
  bit          continuous;
  bit          ready_seen;
  int          dones = 0;
  int          pushes;

  always @(posedge clk) begin
    if (cq_done_valid) begin
      dones++;
    end
  end

  initial begin
    // Reset and sweeps: req_ready waits for axi_up
    repeat (70) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (400) begin
      @(posedge clk);
      check(!req_ready, "req_ready high before axi_up");
    end
    check(sweep_pulses == 1, $sformatf("reset sweep pulses %0d", sweep_pulses));
    check(sweep_cycles == 256, $sformatf("reset sweep lasted %0d cycles", sweep_cycles));
    @(negedge clk);
    axi_up = 1'b1;
    repeat (4) @(posedge clk);
    check(req_ready, "req_ready low after sweeps and axi_up");

    // Volume write and read
    send(d_vol_write(8'h01, 8'd1, 32'd1000, 28'h0001234, 1'b1));
    wait_rsp(1);
    check(f_status(got[0].word) == ST_CONFIG_ACK && got[0].word[7:0] == 8'h01, "volume write ack");
    got.delete();
    send(d_cfg(OP_CONFIG_READ, CFG_VOLUME, 8'h02, 8'd1, 32'd0));
    wait_rsp(1);
    check(f_status(got[0].word) == ST_CONFIG_ACK, "volume read ack");
    check(got[0].word[24:21] == 4'd1 && got[0].word[25] == 1'b1, "volume read generation and valid");
    check(got[0].word[95:64] == 32'd1000 && got[0].word[123:96] == 28'h0001234, "volume read size and root");
    got.delete();

    // Read that misses: four misses with their keys
    send(d_rw(OP_READ, 8'h10, 8'd1, 32'd100, 9'd4));
    wait_rsp(4);
    check(misses.size() == 4, $sformatf("read misses %0d", misses.size()));
    foreach (misses[i]) begin
      check(misses[i].lba == 32'd100 + i && misses[i].index == i && misses[i].tag == 8'h10, "miss key");
      check(misses[i].gen == 4'd1 && misses[i].root == 28'h0001234 && misses[i].vol == 8'd1, "miss volume fields");
      check(!misses[i].write && !misses[i].cached, "miss kind");
    end
    foreach (got[i]) begin
      check(f_status(got[i].word) == ST_UNMAPPED, "completion passed through");
    end
    misses.delete();
    got.delete();

    // Fill, then hits
    e0 = entry_of(LEAF_MAPPED, 28'h0000100);
    e1 = entry_of(LEAF_ZERO, 28'h0);
    e2 = entry_of(LEAF_UNMAPPED, 28'h0);
    e3 = entry_of(LEAF_MAPPED, 28'h0000103);
    line_a = {e3, e2, e1, e0};
    cq_push(1'b1, 7'd5, 8'd1, 32'd100, 4'd1, 28'h0000777, line_a);
    send(d_rw(OP_READ, 8'h11, 8'd1, 32'd100, 9'd4));
    wait_rsp(4);
    check(misses.size() == 0, "hits gave no miss");
    foreach (got[i]) begin
      case (got[i].word[16:8])
        9'd0: check(f_status(got[i].word) == ST_OK && got[i].word[127:64] == e0, "hit page 0");
        9'd1: check(f_status(got[i].word) == ST_ZERO && got[i].word[127:64] == e1, "hit page 1");
        9'd2: check(f_status(got[i].word) == ST_UNMAPPED && got[i].word[127:64] == e2, "hit page 2");
        default: check(f_status(got[i].word) == ST_OK && got[i].word[127:64] == e3, "hit page 3");
      endcase
    end
    exp_hits += 4;
    got.delete();

    // Hit latency on an idle block
    wait_idle();
    rise_edge = -1;
    send(d_rw(OP_READ, 8'h12, 8'd1, 32'd103, 9'd1));
    wait_rsp(1);
    check(rise_edge - hs_edge == 5, $sformatf("hit latency %0d cycles", rise_edge - hs_edge));
    check(f_status(got[0].word) == ST_OK && got[0].word[127:64] == e3, "latency hit word");
    exp_hits += 1;
    got.delete();

    // WRITE against cached entries
    verdicts.push_back('{tag: 8'h20, index: 9'd0, zero: 1'b0});
    verdicts.push_back('{tag: 8'h20, index: 9'd1, zero: 1'b1});
    verdicts.push_back('{tag: 8'h20, index: 9'd2, zero: 1'b1});
    verdicts.push_back('{tag: 8'h20, index: 9'd3, zero: 1'b0});
    pops = 0;
    send(d_rw(OP_WRITE, 8'h20, 8'd1, 32'd100, 9'd4));
    wait_rsp(4);
    check(pops == 4 && verdicts.size() == 0, "write consumed four verdicts");
    check(misses.size() == 1, $sformatf("write misses %0d", misses.size()));
    if (misses.size() == 1) begin
      check(misses[0].index == 9'd2 && misses[0].write && misses[0].cached && misses[0].zero, "cached write miss");
      check(misses[0].entry == e2 && misses[0].leaf == 28'h0000777, "cached write miss entry and leaf");
    end
    foreach (got[i]) begin
      case (got[i].word[16:8])
        9'd0: check(f_status(got[i].word) == ST_OK, "write hit MAPPED");
        9'd1: check(f_status(got[i].word) == ST_ZERO, "write hit ZERO with zero data");
        9'd2: check(f_status(got[i].word) == ST_UNMAPPED, "write miss completion");
        default: check(f_status(got[i].word) == ST_OK, "write hit MAPPED");
      endcase
    end
    exp_hits += 3;
    exp_zeros += 2;
    misses.delete();
    got.delete();

    // Update of one entry, and an update of a line that is not held
    cq_push(1'b0, 7'd6, 8'd1, 32'd101, 4'd1, 28'h0000777, {128'd0, entry_of(LEAF_MAPPED, 28'h0000555), 64'd0});
    cq_push(1'b0, 7'd7, 8'd1, 32'd501, 4'd1, 28'h0000777, {128'd0, entry_of(LEAF_MAPPED, 28'h0000556), 64'd0});
    send(d_rw(OP_READ, 8'h13, 8'd1, 32'd101, 9'd1));
    send(d_rw(OP_READ, 8'h14, 8'd1, 32'd501, 9'd1));
    wait_rsp(2);
    foreach (got[i]) begin
      if (got[i].word[7:0] == 8'h13) begin
        check(f_status(got[i].word) == ST_OK && got[i].word[127:64] == entry_of(LEAF_MAPPED, 28'h0000555),
              "updated entry hit");
      end
    end
    check(misses.size() == 1 && misses[0].lba == 32'd501, "update of an absent line wrote nothing");
    exp_hits += 1;
    misses.delete();
    got.delete();

    // Throughput: 64 lines, then one 256-page read
    send(d_vol_write(8'h03, 8'd3, 32'h00010000, 28'h0000333, 1'b1));
    wait_rsp(1);
    got.delete();
    for (int l = 0; l < 64; l++) begin
      cq_push(1'b1, 7'(l), 8'd3, 32'h4000 + 4 * l, 4'd1, 28'h0000888, run_line(32'h4000 + 4 * l));
    end
    wait_idle();
    rise_edge = -1;
    send(d_rw(OP_READ, 8'h30, 8'd3, 32'h4000, 9'd256));
    wait_rsp(256);
    check(rise_edge - hs_edge == 5, $sformatf("first page of 256 after %0d cycles", rise_edge - hs_edge));
    continuous = 1'b1;
    for (int i = 0; i < got.size(); i++) begin
      if (got[i].edge_no != got[0].edge_no + i) begin
        continuous = 1'b0;
      end
      check(got[i].word[16:8] == 9'(i) && f_status(got[i].word) == ST_OK, "256-page order and status");
      check(got[i].word[127:64] == entry_of(LEAF_MAPPED, 28'h0100000 + 28'h4000 + 28'(i)), "256-page entry");
    end
    check(continuous, "256 hits in 256 consecutive cycles");
    check(misses.size() == 0, "256-page read all hits");
    exp_hits += 256;
    got.delete();

    // Range check at the size and one past it
    send(d_rw(OP_READ, 8'h40, 8'd1, 32'd990, 9'd10));
    wait_rsp(10);
    check(misses.size() == 10, "sum equal to the size passes");
    misses.delete();
    got.delete();
    send(d_rw(OP_READ, 8'h41, 8'd1, 32'd991, 9'd10));
    wait_rsp(10);
    check(misses.size() == 0, "sum one past the size: no miss");
    foreach (got[i]) begin
      check(f_status(got[i].word) == ST_RANGE_ERROR, "sum one past the size fails");
    end
    check(got.size() == 10, "ten range errors");
    got.delete();

    // Range check with the sum above 2^32 - 1
    send(d_vol_write(8'h04, 8'd4, 32'hffffffff, 28'h0000444, 1'b1));
    wait_rsp(1);
    got.delete();
    send(d_rw(OP_READ, 8'h42, 8'd4, 32'hfffffff0, 9'd15));
    wait_rsp(15);
    check(misses.size() == 15, "sum 2^32 - 1 with the largest size passes");
    misses.delete();
    got.delete();
    send(d_rw(OP_READ, 8'h43, 8'd4, 32'hfffffff1, 9'd15));
    wait_rsp(15);
    check(misses.size() == 0 && got.size() == 15, "sum of 2^32 gives no miss");
    foreach (got[i]) begin
      check(f_status(got[i].word) == ST_RANGE_ERROR, "sum of 2^32 fails");
    end
    got.delete();
    send(d_rw(OP_READ, 8'h44, 8'd4, 32'hffffff80, 9'd256));
    wait_rsp(256);
    check(misses.size() == 0 && got.size() == 256, "sum above 2^32 on 256 pages");
    foreach (got[i]) begin
      check(f_status(got[i].word) == ST_RANGE_ERROR, "sum above 2^32 fails");
    end
    got.delete();
    send(d_rw(OP_READ, 8'h45, 8'd9, 32'd0, 9'd1));
    wait_rsp(1);
    check(f_status(got[0].word) == ST_RANGE_ERROR, "invalid volume");
    got.delete();

    // Lengths 0, 1, 257, 511 and unknown targets
    send(d_rw(OP_READ, 8'h50, 8'd1, 32'd10, 9'd0));
    wait_rsp(1);
    send(d_rw(OP_READ, 8'h51, 8'd1, 32'd10, 9'd1));
    wait_rsp(2);
    send(d_rw(OP_READ, 8'h52, 8'd1, 32'd10, 9'd257));
    wait_rsp(3);
    send(d_rw(OP_READ, 8'h53, 8'd1, 32'd10, 9'd511));
    wait_rsp(4);
    send(d_cfg(OP_CONFIG_READ, CFG_FREE, 8'h54, 8'd1, 32'd0));
    wait_rsp(5);
    send(d_cfg(OP_CONFIG_WRITE, CFG_STATUS, 8'h55, 8'd1, 32'd0));
    wait_rsp(6);
    wait_idle(10);
    check(got.size() == 6, $sformatf("length tests: %0d responses", got.size()));
    foreach (got[i]) begin
      if (got[i].word[7:0] == 8'h51) begin
        check(f_status(got[i].word) == ST_UNMAPPED, "length 1 walks");
      end else begin
        check(f_status(got[i].word) == ST_LENGTH_ERROR && got[i].word[16:8] == 9'd0,
              $sformatf("length error for tag %h", got[i].word[7:0]));
      end
    end
    check(misses.size() == 1, "only length 1 walks");
    misses.delete();
    got.delete();

    // Verdicts: a head of another tag is discarded
    pops = 0;
    verdicts.push_back('{tag: 8'h60, index: 9'd0, zero: 1'b0});
    verdicts.push_back('{tag: 8'h61, index: 9'd0, zero: 1'b1});
    verdicts.push_back('{tag: 8'h61, index: 9'd1, zero: 1'b0});
    send(d_rw(OP_WRITE, 8'h61, 8'd1, 32'd200, 9'd2));
    wait_rsp(2);
    check(pops == 3 && verdicts.size() == 0, "other tag discarded");
    check(misses.size() == 2 && misses[0].zero && !misses[1].zero, "verdicts travel with the misses");
    exp_zeros += 1;
    misses.delete();
    got.delete();

    // A head of a lower index is discarded
    pops = 0;
    verdicts.push_back('{tag: 8'h62, index: 9'd0, zero: 1'b0});
    verdicts.push_back('{tag: 8'h62, index: 9'd0, zero: 1'b0});
    verdicts.push_back('{tag: 8'h62, index: 9'd1, zero: 1'b1});
    send(d_rw(OP_WRITE, 8'h62, 8'd1, 32'd210, 9'd2));
    wait_rsp(2);
    check(pops == 3 && verdicts.size() == 0, "lower index discarded");
    check(misses.size() == 2 && !misses[0].zero && misses[1].zero, "lower index verdicts");
    exp_zeros += 1;
    misses.delete();
    got.delete();

    // Missing verdicts give ORDER_ERROR
    pops = 0;
    verdicts.push_back('{tag: 8'h63, index: 9'd1, zero: 1'b0});
    send(d_rw(OP_WRITE, 8'h63, 8'd1, 32'd220, 9'd3));
    wait_rsp(3);
    check(pops == 1 && verdicts.size() == 0, "one verdict consumed");
    check(misses.size() == 1 && misses[0].index == 9'd1, "only the page with a verdict walks");
    foreach (got[i]) begin
      if (got[i].word[16:8] != 9'd1) begin
        check(f_status(got[i].word) == ST_ORDER_ERROR, "missing verdict gives ORDER_ERROR");
      end
    end
    misses.delete();
    got.delete();

    // A write with no verdict in the store keeps another tag's verdicts
    pops = 0;
    verdicts.push_back('{tag: 8'h66, index: 9'd0, zero: 1'b1});
    send(d_rw(OP_WRITE, 8'h65, 8'd1, 32'd230, 9'd1));
    wait_rsp(1);
    check(pops == 0 && verdicts.size() == 1, "another tag's verdict kept");
    check(misses.size() == 0, "page without a verdict does not walk");
    check(got.size() == 1 && f_status(got[0].word) == ST_ORDER_ERROR, "no verdict of its tag gives ORDER_ERROR");
    misses.delete();
    got.delete();
    send(d_rw(OP_WRITE, 8'h66, 8'd1, 32'd231, 9'd1));
    wait_rsp(1);
    check(pops == 1 && verdicts.size() == 0, "kept verdict found by its own write");
    check(misses.size() == 1 && misses[0].zero, "kept verdict travels with the miss");
    exp_zeros += 1;
    misses.delete();
    got.delete();

    // A RANGE_ERROR write consumes verdicts; a LENGTH_ERROR write none
    pops = 0;
    verdicts.push_back('{tag: 8'h64, index: 9'd0, zero: 1'b1});
    verdicts.push_back('{tag: 8'h64, index: 9'd1, zero: 1'b1});
    send(d_rw(OP_WRITE, 8'h64, 8'd1, 32'd999, 9'd2));
    wait_rsp(2);
    check(pops == 2 && verdicts.size() == 0, "range error write consumed its verdicts");
    foreach (got[i]) begin
      check(f_status(got[i].word) == ST_RANGE_ERROR, "range error write");
    end
    got.delete();
    verdicts.push_back('{tag: 8'h65, index: 9'd0, zero: 1'b1});
    send(d_rw(OP_WRITE, 8'h65, 8'd1, 32'd10, 9'd0));
    wait_rsp(1);
    check(pops == 2 && verdicts.size() == 1, "length error write consumed nothing");
    check(f_status(got[0].word) == ST_LENGTH_ERROR, "length error write");
    verdicts.delete();
    got.delete();
    check(misses.size() == 0, "error writes do not walk");

    // Configuration write waits for the walk engine
    ctx_hold = 1'b1;
    send(d_vol_write(8'h70, 8'd1, 32'd2000, 28'h0001234, 1'b1));
    repeat (60) @(posedge clk);
    check(got.size() == 0, "volume write waits for ctx_idle");
    check(!req_ready, "req_ready low while the volume write waits");
    ctx_hold = 1'b0;
    wait_rsp(1);
    check(f_status(got[0].word) == ST_CONFIG_ACK && got[0].word[7:0] == 8'h70, "volume write ack after idle");
    got.delete();
    send(d_cfg(OP_CONFIG_READ, CFG_VOLUME, 8'h71, 8'd1, 32'd0));
    wait_rsp(1);
    check(got[0].word[24:21] == 4'd2 && got[0].word[95:64] == 32'd2000, "generation advanced to 2");
    got.delete();

    // Old generation misses after the volume write
    send(d_rw(OP_READ, 8'h72, 8'd1, 32'd100, 9'd1));
    wait_rsp(1);
    check(misses.size() == 1 && misses[0].gen == 4'd2, "old generation misses");
    misses.delete();
    got.delete();

    // Parity error: flip one entry bit of a cached word
    cq_push(1'b1, 7'd8, 8'd1, 32'd100, 4'd2, 28'h0000777, line_a);
    u_cache.u_bank1_way0.u_macro.mem[25] = u_cache.u_bank1_way0.u_macro.mem[25] ^ (128'd1 << 50);
    send(d_rw(OP_READ, 8'h73, 8'd1, 32'd100, 9'd2));
    wait_rsp(2);
    check(misses.size() == 1 && misses[0].lba == 32'd101, "parity error misses");
    exp_hits += 1;
    misses.delete();
    got.delete();
    cq_push(1'b1, 7'd9, 8'd1, 32'd100, 4'd2, 28'h0000777, line_a);
    send(d_rw(OP_READ, 8'h74, 8'd1, 32'd101, 9'd1));
    wait_rsp(1);
    check(misses.size() == 0 && f_status(got[0].word) == ST_ZERO, "refill rewrote the word");
    exp_hits += 1;
    got.delete();

    // Free-ring pushes
    send(d_cfg(OP_CONFIG_WRITE, CFG_FREE, 8'h80, 8'd0, 32'h0abcdef));
    wait_rsp(1);
    check(free_pushes == 1 && free_page == 28'h0abcdef, "free-ring push");
    check(f_status(got[0].word) == ST_CONFIG_ACK, "free-ring push ack");
    got.delete();
    fr_full = 1'b1;
    send(d_cfg(OP_CONFIG_WRITE, CFG_FREE, 8'h81, 8'd0, 32'h0abcdee));
    wait_rsp(1);
    check(free_pushes == 1, "no push into a full ring");
    check(f_status(got[0].word) == ST_NO_SPACE, "full ring gives NO_SPACE");
    fr_full = 1'b0;
    got.delete();

    // Counters
    @(negedge clk);
    cnt_walk = 1'b1;
    repeat (3) @(negedge clk);
    cnt_walk  = 1'b0;
    cnt_alloc = 1'b1;
    @(negedge clk);
    cnt_alloc = 1'b0;
    for (int c = 0; c < 7; c++) begin
      send(d_cfg(OP_CONFIG_READ, CFG_STATUS, 8'(8'h90 + c), 8'(c), 32'd0));
    end
    wait_rsp(7);
    foreach (got[i]) begin
      case (got[i].word[7:0])
        8'h90: check(got[i].word[127:64] == 64'(exp_hits), $sformatf("hits %0d, expected %0d", got[i].word[127:64], exp_hits));
        8'h91: check(got[i].word[127:64] == 64'd3, "walks counter");
        8'h92: check(got[i].word[127:64] == 64'd1, "allocations counter");
        8'h93: check(got[i].word[127:64] == 64'd1, "parity counter");
        8'h94: check(got[i].word[127:64] == 64'(exp_zeros), $sformatf("zeros %0d, expected %0d", got[i].word[127:64], exp_zeros));
        8'h95: check(got[i].word[127:64] == 64'h1a5, "free extents level");
        default: check(got[i].word[127:64] == 64'd0, "unknown counter reads 0");
      endcase
      check(f_status(got[i].word) == ST_CONFIG_ACK, "counter read ack");
    end
    got.delete();

    // Generation wrap: 16 writes to one volume clear the map cache
    for (int n = 1; n <= 15; n++) begin
      send(d_vol_write(8'ha0, 8'd6, 32'h10000, 28'h0000666, 1'b1));
      wait_rsp(1);
      got.delete();
    end
    cq_push(1'b1, 7'd10, 8'd6, 32'h800, 4'd15, 28'h0000999, run_line(32'h800));
    send(d_rw(OP_READ, 8'ha1, 8'd6, 32'h800, 9'd4));
    wait_rsp(4);
    check(misses.size() == 0, "generation 15 hits");
    exp_hits += 4;
    got.delete();
    sweep_pulses = 0;
    sweep_cycles = 0;
    send(d_vol_write(8'ha2, 8'd6, 32'h10000, 28'h0000666, 1'b1));
    wait_rsp(1);
    check(sweep_pulses == 1 && sweep_cycles == 256, $sformatf("wrap sweep: %0d pulses, %0d cycles", sweep_pulses, sweep_cycles));
    got.delete();
    send(d_cfg(OP_CONFIG_READ, CFG_VOLUME, 8'ha3, 8'd6, 32'd0));
    wait_rsp(1);
    check(got[0].word[24:21] == 4'd0, "generation wrapped to 0");
    got.delete();
    send(d_rw(OP_READ, 8'ha4, 8'd6, 32'h800, 9'd4));
    send(d_rw(OP_READ, 8'ha5, 8'd3, 32'h4000, 9'd4));
    wait_rsp(8);
    check(misses.size() == 8, "map cache cleared by the wrap");
    misses.delete();
    got.delete();

    // Fills pushed on consecutive cycles until one has gone in the cycle
    // after cq_ready fell
    dones = 0;
    pushes = 0;
    @(negedge clk);
    while (!cq_ready) begin
      @(negedge clk);
    end
    ready_seen = 1'b1;
    while (ready_seen && pushes < 16) begin
      ready_seen = cq_ready;
      cq_valid = 1'b1;
      cq_fill  = 1'b1;
      cq_ctx   = 7'(20 + pushes);
      cq_vol   = 8'd3;
      cq_lba   = 32'h4000 + 4 * pushes;
      cq_gen   = 4'd1;
      cq_leaf  = 28'h0000888;
      cq_line  = run_line(32'h4000 + 4 * pushes);
      pushes++;
      @(negedge clk);
    end
    cq_valid = 1'b0;
    check(!ready_seen, $sformatf("cq_ready fell within %0d pushes", pushes));
    check(!cq_ready, "cq_ready low after the push one cycle late");
    repeat (80) @(negedge clk);
    check(dones == pushes && cache_idle, $sformatf("%0d fills pushed, %0d done", pushes, dones));

    // Response back-pressure with a full run of hits
    @(negedge clk);
    rsp_ready = 1'b0;
    send(d_rw(OP_READ, 8'hb0, 8'd3, 32'h4000, 9'd16));
    send(d_rw(OP_READ, 8'hb1, 8'd3, 32'h4000, 9'd16));
    repeat (100) @(posedge clk);
    @(negedge clk);
    rsp_ready = 1'b1;
    wait_rsp(32);
    check(got.size() == 32, $sformatf("back-pressure: %0d responses", got.size()));
    for (int i = 0; i < got.size(); i++) begin
      check(got[i].word[16:8] == 9'(i % 16) && f_status(got[i].word) == ST_OK, "order after back-pressure");
    end
    got.delete();

    check(claim_errors == 0, "lk1_valid never meets fill_claim");
    $display("tb_lookup: %0d checks, %0d failed", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $error("timeout");
    $finish;
  end

endmodule
