// ============================================================================
// vmw_walk_tb.sv : unit testbench of the walk engine
// ============================================================================

`timescale 1ns / 1ps

module vmw_walk_tb;
  import vmw_pkg::*;

  parameter int CONTEXTS = 32;

  // --------------------------------------------------------------------------
  // Clock, reset and ports
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  always #0.463 clk = ~clk;

  logic         lk1_valid;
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
  logic         ctx_room;
  logic         ctx_idle;
  logic         cnt_walk;
  logic         cnt_alloc;
  logic         cpl_room = 1'b1;
  logic         cpl_valid;
  logic [127:0] cpl_word;
  logic         cq_valid;
  logic         cq_ready = 1'b1;
  logic         cq_fill;
  logic [6:0]   cq_ctx;
  logic [7:0]   cq_vol;
  logic [31:0]  cq_lba;
  logic [3:0]   cq_gen;
  logic [27:0]  cq_leaf;
  logic [255:0] cq_line;
  logic         cq_done_valid = 1'b0;
  logic [6:0]   cq_done_ctx = '0;
  logic         fr_push_valid = 1'b0;
  logic [27:0]  fr_push_page = '0;
  logic         fr_full;
  logic [8:0]   fr_count;
  logic         ar_valid;
  logic         ar_ready = 1'b0;
  logic [6:0]   ar_id;
  logic [39:0]  ar_addr;
  logic         aw_valid;
  logic         aw_ready = 1'b0;
  logic [6:0]   aw_id;
  logic [39:0]  aw_addr;
  logic         aw_zero;
  logic [63:0]  aw_entry;
  logic         r_valid = 1'b0;
  logic         r_ready;
  logic [6:0]   r_id = '0;
  logic [255:0] r_data = '0;
  logic         r_err = 1'b0;
  logic         b_valid = 1'b0;
  logic         b_ready;
  logic [6:0]   b_id = '0;
  logic         b_err = 1'b0;
  logic         axi_up = 1'b0;
  logic         axi_flush = 1'b0;

  vmw_walk #(
    .CONTEXTS (CONTEXTS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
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
  // Test state
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned seed = 1;

  // map memory, one word per 8-byte entry address
  logic [63:0] mem [longint unsigned];

  // addresses whose reads or writes answer with an error
  bit          rd_fail [longint unsigned];
  bit          wr_fail [longint unsigned];

  // latency range of the memory model
  int unsigned lat_min = 4;
  int unsigned lat_max = 40;
  int unsigned ready_pct = 80;
  int unsigned cq_ready_pct = 85;

  // counters
  int unsigned n_ar = 0;
  int unsigned n_leaf_reads = 0;
  int unsigned n_aw_entry = 0;
  int unsigned n_aw_zero = 0;
  int unsigned n_aw_link = 0;
  int unsigned n_fill = 0;
  int unsigned n_update = 0;
  int unsigned n_walk = 0;
  int unsigned n_alloc = 0;
  int unsigned n_cpl = 0;
  int unsigned n_fwd = 0;
  int unsigned n_attach = 0;
  int unsigned n_restart = 0;

  function automatic int unsigned rnd(input int unsigned lo, input int unsigned hi);
    seed = seed * 1103515245 + 12345;
    return lo + ((seed >> 8) % (hi - lo + 1));
  endfunction

  function automatic bit chance(input int unsigned pct);
    return rnd(0, 99) < pct;
  endfunction

  // --------------------------------------------------------------------------
  // Tree helpers
  // --------------------------------------------------------------------------

  logic [27:0] vol_root [256];
  logic [63:0] written [longint unsigned];
  bit          dir_pages [longint unsigned];

  function automatic logic [63:0] rd_mem(input longint unsigned addr);
    longint unsigned key;
    key = addr >> 3;
    return mem.exists(key) ? mem[key] : 64'd0;
  endfunction

  function automatic void wr_mem(input longint unsigned addr, input logic [63:0] data);
    mem[addr >> 3] = data;
  endfunction

  function automatic longint unsigned root_addr(input logic [7:0] vol, input logic [31:0] lba);
    return {vol_root[vol], 12'd0} + {lba[31:18], 3'd0};
  endfunction

  function automatic void set_dir(input logic [7:0] vol, input logic [31:0] lba, input logic [27:0] page);
    dir_pages[longint'(page)] = 1'b1;
    wr_mem(root_addr(vol, lba), {34'd0, page, 2'b01});
  endfunction

  function automatic void set_leaf(input logic [7:0] vol, input logic [31:0] lba, input logic [27:0] page);
    logic [63:0] re;
    re = rd_mem(root_addr(vol, lba));
    wr_mem({re[29:2], 12'd0} + {lba[17:9], 3'd0}, {34'd0, page, 2'b01});
  endfunction

  function automatic void set_entry(input logic [7:0] vol, input logic [31:0] lba, input logic [63:0] entry);
    logic [63:0] re;
    logic [63:0] de;
    re = rd_mem(root_addr(vol, lba));
    de = rd_mem({re[29:2], 12'd0} + {lba[17:9], 3'd0});
    wr_mem({de[29:2], 12'd0} + {lba[8:0], 3'd0}, entry);
  endfunction

  function automatic void reset_page(input logic [7:0] vol, input logic [31:0] lba);
    set_entry(vol, lba, 64'd0);
    written.delete({vol, lba});
  endfunction

  function automatic bit zero_of(input logic [31:0] lba);
    return (lba % 5) == 3;
  endfunction

  // kind: 0 no directory, 1 no leaf, 2 leaf entry
  function automatic void lookup(input logic [7:0] vol, input logic [31:0] lba,
                                 output int kind, output logic [63:0] entry, output logic [27:0] leaf);
    logic [63:0] re;
    logic [63:0] de;
    re    = rd_mem(root_addr(vol, lba));
    entry = '0;
    leaf  = '0;
    if (!re[0]) begin
      kind = 0;
      return;
    end
    de = rd_mem({re[29:2], 12'd0} + {lba[17:9], 3'd0});
    if (!de[0]) begin
      kind = 1;
      return;
    end
    kind  = 2;
    leaf  = de[29:2];
    entry = rd_mem({de[29:2], 12'd0} + {lba[8:0], 3'd0});
  endfunction

  // --------------------------------------------------------------------------
  // Front end: pages issue in cycle 1 while ctx_room is high, miss in cycle 3
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        hit;
    logic        write;
    logic        zero;
    logic        cached;
    logic [27:0] leaf;
    logic [63:0] entry;
    logic [7:0]  vol;
    logic [31:0] lba;
    logic [7:0]  tag;
    logic [8:0]  index;
  } page_t;

  page_t       issue_q [$];
  page_t       pipe0;
  page_t       pipe1;
  logic        pipe0_v = 1'b0;
  logic        pipe1_v = 1'b0;
  logic        head_v = 1'b0;
  int unsigned gap_pct = 0;
  int unsigned hit_pct = 0;

  // expected record per tag and index
  typedef struct {
    page_t       page;
    int          kind;
    logic [63:0] entry;
    logic [63:0] alt_entry;
    bit          alt_ok;
    bit          pending;
    bit          allow_memerr;
    bit          expect_nospace;
  } rec_t;

  rec_t        recs [int];
  int unsigned outstanding = 0;
  bit          ext_pushed [longint unsigned];
  bit          ext_used [longint unsigned];
  bit          expect_flush_errors = 1'b0;
  bit          ring_empty_seen = 1'b0;
  int unsigned n_memerr = 0;
  int unsigned n_nospace = 0;

  // The front end reads ctx_room in the cycle in which it issues (lk1_valid);
  // a page that hits leaves the pipeline without a miss.
  assign lk1_valid = head_v && ctx_room;

  always @(posedge clk) begin
    if (!rst) begin
      pipe1   <= pipe0;
      pipe1_v <= pipe0_v;
      pipe0_v <= 1'b0;
      if (lk1_valid) begin
        if (chance(hit_pct)) begin
          pipe0     <= '0;
          pipe0.hit <= 1'b1;
        end else begin
          pipe0 <= issue_q.pop_front();
        end
        pipe0_v <= 1'b1;
      end
      head_v <= (issue_q.size() != 0) && !chance(gap_pct);
    end
  end

  always_comb begin
    mis_valid  = pipe1_v && !pipe1.hit;
    mis_write  = pipe1.write;
    mis_cached = pipe1.cached;
    mis_entry  = pipe1.entry;
    mis_leaf   = pipe1.leaf;
    mis_vol    = pipe1.vol;
    mis_lba    = pipe1.lba;
    mis_gen    = pipe1.vol[3:0];
    mis_root   = vol_root[pipe1.vol];
    mis_zero   = pipe1.zero;
    mis_tag    = pipe1.tag;
    mis_index  = pipe1.index;
  end

  int unsigned next_key = 0;

  function automatic void add_page(input logic [7:0] vol, input logic [31:0] lba, input bit write,
                                   input bit zero, input bit cached);
    page_t p;
    rec_t  r;
    int    kind;
    logic [63:0] entry;
    logic [27:0] leaf;
    lookup(vol, lba, kind, entry, leaf);
    p.hit    = 1'b0;
    p.write  = write;
    p.zero   = zero;
    p.cached = cached;
    p.leaf   = leaf;
    p.entry  = entry;
    p.vol    = vol;
    p.lba    = lba;
    p.tag    = 8'(next_key >> 9);
    p.index  = 9'(next_key);
    r.page           = p;
    r.kind           = kind;
    r.entry          = entry;
    r.alt_entry      = '0;
    r.alt_ok         = 1'b0;
    r.pending        = 1'b1;
    r.allow_memerr   = 1'b0;
    r.expect_nospace = 1'b0;
    recs[int'(next_key)] = r;
    next_key = (next_key + 1) % 131072;
    outstanding++;
    issue_q.push_back(p);
  endfunction

  // --------------------------------------------------------------------------
  // Completion checker
  // --------------------------------------------------------------------------

  function automatic void fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check_cpl(input logic [127:0] w);
    int          key;
    rec_t        r;
    logic [3:0]  st;
    logic [63:0] pay;
    logic [63:0] want;
    longint unsigned where;
    key = int'({w[7:0], w[16:8]});
    st  = w[20:17];
    pay = w[127:64];
    if (w[63:21] != '0) begin
      fail("reserved bits set");
    end
    if (!recs.exists(key) || !recs[key].pending) begin
      fail($sformatf("unexpected response tag %0h index %0h", w[7:0], w[16:8]));
      return;
    end
    r = recs[key];
    recs[key].pending = 1'b0;
    outstanding--;
    if (st == ST_MEMORY_ERROR) begin
      n_memerr++;
      if (!r.allow_memerr && !expect_flush_errors) begin
        fail($sformatf("MEMORY_ERROR for lba %0h", r.page.lba));
      end
      if (pay != '0) begin
        fail("payload with MEMORY_ERROR");
      end
      return;
    end
    if (r.allow_memerr && !expect_flush_errors) begin
      fail($sformatf("lba %0h expected MEMORY_ERROR, status %0d", r.page.lba, st));
    end
    if (r.kind == 0) begin
      if (st != ST_NO_DIRECTORY || pay != '0) begin
        fail($sformatf("lba %0h expected NO_DIRECTORY, got %0d %0h", r.page.lba, st, pay));
      end
      return;
    end
    where = {r.page.vol, r.page.lba};
    if (r.alt_ok && written.exists(where)) begin
      r.alt_entry = written[where];
    end
    if (!r.page.write) begin
      if (r.kind == 1) begin
        if (!(st == ST_UNMAPPED && pay == '0) && !(r.alt_ok && pay == r.alt_entry)) begin
          fail($sformatf("read lba %0h expected UNMAPPED, got %0d %0h", r.page.lba, st, pay));
        end
      end else if (!(st == read_status(r.entry[1:0]) && pay == r.entry)
                   && !(r.alt_ok && pay == r.alt_entry && st == read_status(pay[1:0]))) begin
        fail($sformatf("read lba %0h expected %0d %0h, got %0d %0h", r.page.lba,
                       read_status(r.entry[1:0]), r.entry, st, pay));
      end
      return;
    end

    // writes
    if (st == ST_NO_SPACE) begin
      n_nospace++;
      if (!ring_empty_seen) begin
        fail($sformatf("NO_SPACE for lba %0h with extents in the ring", r.page.lba));
      end
      if (pay != '0) begin
        fail("payload with NO_SPACE");
      end
      return;
    end
    if (r.kind == 2 && r.entry[1:0] == LEAF_MAPPED) begin
      if (st != ST_OK || pay != r.entry) begin
        fail($sformatf("write lba %0h to MAPPED, got %0d %0h", r.page.lba, st, pay));
      end
    end else if (r.kind == 2 && r.entry[1:0] == LEAF_ZERO && r.page.zero) begin
      if (st != ST_ZERO || pay != r.entry) begin
        fail($sformatf("write lba %0h to ZERO with zero data, got %0d %0h", r.page.lba, st, pay));
      end
    end else if (written.exists(where)) begin
      want = written[where];
      if (pay != want || st != read_status(want[1:0])) begin
        fail($sformatf("second write lba %0h got %0d %0h, first gave %0h", r.page.lba, st, pay, want));
      end
    end else if (r.page.zero) begin
      if (st != ST_ZERO || pay != {62'd0, LEAF_ZERO}) begin
        fail($sformatf("zero write lba %0h got %0d %0h", r.page.lba, st, pay));
      end
      written[where] = pay;
    end else begin
      if (st != ST_OK || pay[1:0] != LEAF_MAPPED || pay[63:30] != '0) begin
        fail($sformatf("allocating write lba %0h got %0d %0h", r.page.lba, st, pay));
      end else if (!ext_pushed.exists(longint'(pay[29:2]))) begin
        fail($sformatf("write lba %0h got page %0h that was never pushed", r.page.lba, pay[29:2]));
      end else if (ext_used.exists(longint'(pay[29:2]))) begin
        fail($sformatf("write lba %0h got page %0h twice", r.page.lba, pay[29:2]));
      end
      ext_used[longint'(pay[29:2])] = 1'b1;
      written[where] = pay;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst && cpl_valid) begin
      n_cpl++;
      check_cpl(cpl_word);
    end
  end

  // --------------------------------------------------------------------------
  // Map memory model
  // --------------------------------------------------------------------------

  // A read takes its data at the address handshake and may return much
  // later, so it can miss a write that completes in between.
  typedef struct {
    logic [6:0]   id;
    logic [39:0]  addr;
    logic [255:0] data;
    int unsigned  due;
  } txn_t;

  // extra latency for the next read of a beat address
  int unsigned slow_once [longint unsigned];
  int unsigned n_stale = 0;

  txn_t        reads [$];
  txn_t        bresp [$];
  bit          rd_busy [128];
  bit          wr_busy [128];
  logic [6:0]  r_owner;

  function automatic logic [255:0] beat(input logic [39:0] addr);
    logic [255:0] d;
    for (int l = 0; l < 4; l++) begin
      d[64*l +: 64] = rd_mem({addr[39:5], 5'd0} + 40'(8 * l));
    end
    return d;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // read address
    if (ar_valid && ar_ready) begin
      txn_t t;
      n_ar++;
      if (rd_busy[ar_id]) begin
        fail($sformatf("second read of context %0d", ar_id));
      end
      if (ar_addr[4:0] != '0) begin
        fail("read address not aligned");
      end
      rd_busy[ar_id] = 1'b1;
      t.id   = ar_id;
      t.addr = ar_addr;
      t.data = beat(ar_addr);
      t.due  = cycle + rnd(lat_min, lat_max);
      if (slow_once.exists(longint'(ar_addr[39:5]))) begin
        t.due = t.due + slow_once[longint'(ar_addr[39:5])];
        slow_once.delete(longint'(ar_addr[39:5]));
      end
      reads.push_back(t);
    end
    ar_ready <= chance(ready_pct);

    // read data
    if (r_valid && r_ready) begin
      rd_busy[r_owner] = 1'b0;
      r_valid <= 1'b0;
    end
    if (!(r_valid && !r_ready) && reads.size() != 0) begin
      int pick;
      pick = -1;
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].due <= cycle && (pick < 0 || chance(30))) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        r_valid <= 1'b1;
        r_id    <= reads[pick].id;
        r_owner <= reads[pick].id;
        r_data  <= reads[pick].data;
        if (reads[pick].data != beat(reads[pick].addr)) begin
          n_stale++;
        end
        r_err   <= rd_fail.exists(longint'(reads[pick].addr[39:5]));
        reads.delete(pick);
      end
    end

    // write address and data
    if (aw_valid && aw_ready) begin
      txn_t t;
      if (wr_busy[aw_id]) begin
        fail($sformatf("second write of context %0d", aw_id));
      end
      wr_busy[aw_id] = 1'b1;
      if (aw_zero) begin
        n_aw_zero++;
        if (aw_addr[11:0] != '0) begin
          fail("zero burst not page aligned");
        end
        for (int e = 0; e < 512; e++) begin
          wr_mem(aw_addr + 40'(8 * e), 64'd0);
        end
      end else begin
        if (dir_pages.exists(longint'(aw_addr[39:12]))) begin
          n_aw_link++;
        end else begin
          n_aw_entry++;
        end
        if (!wr_fail.exists(longint'(aw_addr[39:3]))) begin
          wr_mem(aw_addr, aw_entry);
        end
      end
      t.id   = aw_id;
      t.addr = aw_addr;
      t.due  = cycle + rnd(lat_min, lat_max);
      bresp.push_back(t);
    end
    aw_ready <= chance(ready_pct);

    // write response, in order of due time
    b_valid <= 1'b0;
    for (int i = 0; i < bresp.size(); i++) begin
      if (bresp[i].due <= cycle) begin
        b_valid <= 1'b1;
        b_id    <= bresp[i].id;
        b_err   <= wr_fail.exists(longint'(bresp[i].addr[39:3]));
        wr_busy[bresp[i].id] = 1'b0;
        bresp.delete(i);
        break;
      end
    end
    if (b_valid && !b_ready) begin
      fail("b_ready low");
    end
  end

  // flush: drop everything in flight
  task automatic flush_port();
    @(posedge clk);
    axi_up    <= 1'b0;
    axi_flush <= 1'b1;
    @(posedge clk);
    axi_flush <= 1'b0;
    reads.delete();
    bresp.delete();
    r_valid <= 1'b0;
    b_valid <= 1'b0;
    for (int i = 0; i < 128; i++) begin
      rd_busy[i] = 1'b0;
      wr_busy[i] = 1'b0;
    end
    repeat (20) @(posedge clk);
    axi_up <= 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Cache queue model: done two cycles after the push
  // --------------------------------------------------------------------------

  logic       done_v1 = 1'b0;
  logic [6:0] done_c1;

  always @(posedge clk) begin
    done_v1       <= cq_valid && cq_ready;
    done_c1       <= cq_ctx;
    cq_done_valid <= done_v1;
    cq_done_ctx   <= done_c1;
    cq_ready      <= chance(cq_ready_pct);
    if (cq_valid && !cq_ready) begin
      fail("cache queue push while cq_ready is low");
    end
    if (cq_valid && cq_ready) begin
      if (cq_fill) begin
        n_fill++;
        if (cq_line != beat({cq_leaf, 12'd0} + {cq_lba[8:2], 5'd0})) begin
          fail($sformatf("fill of lba %0h does not match the leaf beat", cq_lba));
        end
      end else begin
        n_update++;
        if (cq_line[64*cq_lba[1:0] +: 64] != rd_mem({cq_leaf, 12'd0} + {cq_lba[8:0], 3'd0})) begin
          fail($sformatf("update of lba %0h does not match memory", cq_lba));
        end
      end
      if (cq_vol != recs_vol(cq_lba)) begin
        fail("cache queue volume");
      end
    end
    if (!rst && fr_count == 9'd0) begin
      ring_empty_seen = 1'b1;
    end
    if (cnt_walk) begin
      n_walk++;
    end
    if (cnt_alloc) begin
      n_alloc++;
    end
  end

  // volume check helper: every test volume owns a distinct LBA range
  function automatic logic [7:0] recs_vol(input logic [31:0] lba);
    return 8'(lba[31:28] + 1);
  endfunction

  // --------------------------------------------------------------------------
  // Trace of one page, +trace_lba=HEX
  // --------------------------------------------------------------------------

  logic [31:0] trace_lba = '1;
  logic [4:0]  trace_state [CONTEXTS];

  initial begin
    void'($value$plusargs("trace_lba=%h", trace_lba));
  end

  always @(posedge clk) begin
    if (trace_lba != '1) begin
      if (mis_valid && mis_lba[31:2] == trace_lba[31:2]) begin
        $display("trace %0d: miss lba %0h write %0d cached %0d", cycle, mis_lba, mis_write, mis_cached);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (dut.u_match.state_q[c] != trace_state[c] && dut.u_match.lba_q[c][31:2] == trace_lba[31:2]) begin
          $display("trace %0d: context %0d lba %0h state %0d own %0d waitfor %0d entry %0h", cycle, c,
                   dut.u_match.lba_q[c], dut.u_match.state_q[c], dut.u_match.own_q[c],
                   dut.u_match.waitfor_q[c], dut.u_match.entry_q[c]);
        end
        trace_state[c] = dut.u_match.state_q[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Internal events for coverage
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && dut.u_match.mr_valid) begin
      if (dut.u_match.miss_fwd) begin
        n_fwd++;
      end else if (dut.u_match.miss_attach) begin
        n_attach++;
      end
    end
    if (!rst && dut.u_match.al_valid && !dut.u_match.al_clear) begin
      n_restart++;
    end
  end

  // --------------------------------------------------------------------------
  // Context accounting: no miss without a free context
  // --------------------------------------------------------------------------

  int unsigned busy_peak = 0;
  int unsigned room_low = 0;

  always @(posedge clk) begin
    if (!rst) begin
      int unsigned busy;
      busy = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (dut.u_match.state_q[c] != 0) begin
          busy++;
        end
      end
      if (busy > busy_peak) begin
        busy_peak = busy;
      end
      if (dut.u_match.mr_valid && busy == CONTEXTS) begin
        fail("miss with every context in use");
      end
      if (!ctx_room) begin
        room_low++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------

  logic [27:0] next_page = 28'h0010_000;
  logic [27:0] next_ext  = 28'h0800_000;

  function automatic logic [27:0] new_page();
    next_page = next_page + 28'd1;
    return next_page;
  endfunction

  task automatic push_extents(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      while (fr_full) begin
        @(posedge clk);
      end
      fr_push_valid <= 1'b1;
      fr_push_page  <= next_ext;
      ext_pushed[longint'(next_ext)] = 1'b1;
      next_ext = next_ext + 28'd1;
      @(posedge clk);
      fr_push_valid <= 1'b0;
    end
  endtask

  task automatic refill(input int level);
    repeat (4) @(posedge clk);
    if (fr_count < 9'(level)) begin
      push_extents(level - int'(fr_count));
    end
    repeat (4) @(posedge clk);
    ring_empty_seen = 1'b0;
  endtask

  task automatic drain(input string phase);
    int unsigned limit;
    limit = 0;
    while ((outstanding != 0 || issue_q.size() != 0 || !ctx_idle) && limit < 30000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 30000) begin
      fail($sformatf("%s: %0d pages never answered", phase, outstanding));
      for (int c = 0; c < CONTEXTS; c++) begin
        if (dut.u_match.state_q[c] != 0) begin
          $display("  context %0d state %0d waitfor %0d own %0d", c, dut.u_match.state_q[c],
                   dut.u_match.waitfor_q[c], dut.u_match.own_q[c]);
        end
      end
    end
    repeat (5) @(posedge clk);
    if (phase != "forward") begin
      $display("phase %-12s done at cycle %0d, errors %0d", phase, cycle, errors);
    end
  endtask

  // makes one volume with a root page and some directory and leaf pages
  function automatic void build_tree(input logic [7:0] vol, input int dirs, input int leaves);
    logic [31:0] base;
    base = {vol[3:0] - 4'd1, 28'd0};
    vol_root[vol] = new_page() << 5;
    for (int d = 0; d < dirs; d++) begin
      logic [31:0] dlba;
      dlba = base + (32'(d) << 18);
      set_dir(vol, dlba, new_page());
      for (int l = 0; l < leaves; l++) begin
        logic [31:0] llba;
        llba = dlba + (32'(l) << 9);
        set_leaf(vol, llba, new_page());
        for (int e = 0; e < 512; e++) begin
          logic [63:0] entry;
          case (rnd(0, 7))
            0, 1, 2: entry = {34'd0, new_page(), LEAF_MAPPED};
            3:       entry = {34'd0, 28'd0, LEAF_ZERO};
            4:       entry = {rnd(0, 1000), 2'd0, 28'h5a5a, 2'd3};
            5:       entry = {30'h1234, 34'h0_0abc_dead} & 64'hffff_ffff_ffff_fffd;
            default: entry = 64'd0;
          endcase
          set_entry(vol, llba + 32'(e), entry);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] lba;
    int          kind;
    logic [63:0] entry;
    logic [27:0] leaf;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end

    // volume 1: 2 directories of 3 leaves; volume 2: 1 directory of 2 leaves
    build_tree(8'd1, 2, 3);
    build_tree(8'd2, 1, 2);
    vol_root[3] = new_page() << 5;

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    axi_up <= 1'b1;
    push_extents(200);
    repeat (4) @(posedge clk);
    if (fr_count != 9'd200) begin
      fail($sformatf("free ring count %0d after 200 pushes", fr_count));
    end

    // reads: random pages, many on shared lines
    for (int i = 0; i < 600; i++) begin
      logic [7:0] vol;
      vol = chance(70) ? 8'd1 : 8'd2;
      lba = {vol[3:0] - 4'd1, 28'd0} + (32'(rnd(0, 1)) << 18) + (32'(rnd(0, 3)) << 9) + 32'(rnd(0, 15));
      if (chance(5)) begin
        lba[27:18] = 10'(rnd(2, 900));
      end
      add_page(vol, lba, 1'b0, 1'b0, 1'b0);
    end
    drain("reads");

    // forward: with a fixed latency, a second read of the line meets the
    // leaf beat of the first at one of these distances
    lat_min      = 20;
    lat_max      = 20;
    ready_pct    = 100;
    cq_ready_pct = 100;
    for (int d = 30; d < 120; d++) begin
      lba = (32'd1 << 9) + 32'(4 * (d % 16));
      add_page(8'd1, lba, 1'b0, 1'b0, 1'b0);
      repeat (d) @(posedge clk);
      add_page(8'd1, lba + 32'd1, 1'b0, 1'b0, 1'b0);
      drain("forward");
    end
    if (n_attach == 0 || n_fwd == 0) begin
      fail($sformatf("reads did not attach (%0d) and forward (%0d)", n_attach, n_fwd));
    end

    // all-miss load on distinct lines: every context in use, none too many
    lat_min   = 150;
    lat_max   = 200;
    busy_peak = 0;
    room_low  = 0;
    for (int i = 0; i < CONTEXTS + 40; i++) begin
      lba = (32'(i / 128) << 9) + 32'(4 * (i % 128));
      add_page(8'd1, lba, 1'b0, 1'b0, 1'b0);
    end
    drain("all miss");
    if (busy_peak != CONTEXTS || room_low == 0) begin
      fail($sformatf("all-miss load used %0d of %0d contexts, room low %0d cycles",
                     busy_peak, CONTEXTS, room_low));
    end
    $display("FIGURE busy_peak %0d of %0d", busy_peak, CONTEXTS);
    lat_min      = 4;
    lat_max      = 40;
    ready_pct    = 80;
    cq_ready_pct = 85;

    refill(250);

    // writes on existing leaves: allocate, zero, mapped, two on a page, four on a line
    for (int i = 0; i < 300; i++) begin
      bit z;
      lba = (32'(rnd(0, 1)) << 18) + (32'(rnd(0, 2)) << 9) + 32'(rnd(16, 200));
      z   = zero_of(lba);
      add_page(8'd1, lba, 1'b1, z, 1'b0);
      if (chance(20)) begin
        add_page(8'd1, lba, 1'b1, z, 1'b0);
      end
    end
    for (int i = 0; i < 8; i++) begin
      lba = (32'd1 << 9) + 32'(256 + 4 * i);
      for (int p = 0; p < 4; p++) begin
        reset_page(8'd1, lba + 32'(p));
        add_page(8'd1, lba + 32'(p), 1'b1, 1'b0, 1'b0);
      end
    end
    drain("writes");

    refill(250);

    // leaf creation: several writes into missing leaves of one directory
    for (int l = 5; l < 9; l++) begin
      for (int i = 0; i < 6; i++) begin
        lba = (32'(l) << 9) + 32'(rnd(0, 11));
        add_page(8'd1, lba, 1'b1, zero_of(lba), 1'b0);
      end
    end
    drain("create");
    for (int l = 5; l < 9; l++) begin
      lookup(8'd1, 32'(l) << 9, kind, entry, leaf);
      if (kind != 2) begin
        fail($sformatf("leaf %0d not linked", l));
      end
    end
    if (n_aw_zero != 4 || n_aw_link != 4) begin
      fail($sformatf("leaf creation wrote %0d zero bursts and %0d links, expected 4 and 4",
                     n_aw_zero, n_aw_link));
    end

    refill(250);

    // stale directory read: the first write's read of the directory entry
    // returns after a second write on another line of the same missing leaf
    // has created and linked the leaf and finished
    begin
      int unsigned     zero_before;
      int unsigned     link_before;
      int unsigned     stale_before;
      logic [63:0]     re;
      longint unsigned dir_beat;
      lba = 32'd12 << 9;
      re  = rd_mem(root_addr(8'd1, lba));
      dir_beat = ({re[29:2], 12'd0} + {lba[17:9], 3'd0}) >> 5;
      slow_once[dir_beat] = 1500;
      zero_before  = n_aw_zero;
      link_before  = n_aw_link;
      stale_before = n_stale;
      add_page(8'd1, lba + 32'd8, 1'b1, 1'b0, 1'b0);
      repeat (100) @(posedge clk);
      add_page(8'd1, lba + 32'd300, 1'b1, 1'b0, 1'b0);
      drain("stale");
      if (n_stale == stale_before) begin
        fail("the directory read did not return stale data");
      end
      if (n_aw_zero != zero_before + 1 || n_aw_link != link_before + 1) begin
        fail($sformatf("stale read: %0d zero bursts and %0d links, expected 1 and 1",
                       n_aw_zero - zero_before, n_aw_link - link_before));
      end
      for (int p = 0; p < 2; p++) begin
        logic [31:0] pl;
        pl = lba + ((p == 0) ? 32'd8 : 32'd300);
        lookup(8'd1, pl, kind, entry, leaf);
        if (kind != 2 || !written.exists({8'd1, pl}) || entry != written[{8'd1, pl}]) begin
          fail($sformatf("stale read: lba %0h holds kind %0d entry %0h", pl, kind, entry));
        end
      end
    end

    refill(250);

    // deferral: reads and writes meet on lines
    for (int e = 300; e < 332; e++) begin
      reset_page(8'd1, 32'(2 << 9) + 32'(e));
    end
    for (int i = 0; i < 200; i++) begin
      lba = 32'(2 << 9) + 32'(rnd(300, 331));
      add_page(8'd1, lba, chance(50), zero_of(lba), 1'b0);
      recs[int'(next_key) - 1].alt_ok = 1'b1;
    end
    drain("deferral");
    if (n_restart == 0) begin
      fail("no allocation search was deferred");
    end

    refill(250);

    // cached writes: the front end knows the leaf; one per page, because a
    // real front end sees the update of the first write in its cache
    for (int i = 0; i < 40; i++) begin
      lba = 32'(600 + i) + (32'd1 << 18);
      reset_page(8'd1, lba);
      add_page(8'd1, lba, 1'b1, zero_of(lba), 1'b1);
    end
    drain("cached");

    // free ring empty
    begin
      int unsigned left;
      left = fr_count;
      for (int i = 0; i < 2 * left + 20; i++) begin
        lba = (32'd1 << 18) + (32'd2 << 9) + 32'(i % 500);
        reset_page(8'd1, lba);
        add_page(8'd1, lba, 1'b1, zero_of(lba), 1'b0);
        recs[int'(next_key) - 1].expect_nospace = 1'b1;
      end
      drain("no space");
      if (!ring_empty_seen || n_nospace < 10) begin
        fail($sformatf("only %0d NO_SPACE responses", n_nospace));
      end
      if (fr_count != 0) begin
        fail("free ring not empty");
      end
    end
    refill(100);

    // memory errors on reads and writes
    begin
      lookup(8'd2, 32'h1000_0000 + 32'd40, kind, entry, leaf);
      rd_fail[longint'({leaf, 7'd1})] = 1'b1;
      add_page(8'd2, 32'h1000_0000 + 32'd4, 1'b0, 1'b0, 1'b0);
      recs[int'(next_key) - 1].allow_memerr = 1'b1;
      add_page(8'd2, 32'h1000_0000 + 32'd80, 1'b0, 1'b0, 1'b0);
      lookup(8'd2, 32'h1000_0000 + 32'd300, kind, entry, leaf);
      reset_page(8'd2, 32'h1000_0000 + 32'd300);
      wr_fail[longint'({leaf, 9'd300})] = 1'b1;
      add_page(8'd2, 32'h1000_0000 + 32'd300, 1'b1, 1'b0, 1'b0);
      recs[int'(next_key) - 1].allow_memerr = 1'b1;
      drain("errors");
      if (n_memerr != 2) begin
        fail($sformatf("%0d MEMORY_ERROR responses, expected 2", n_memerr));
      end
      rd_fail.delete();
      wr_fail.delete();
    end

    // flush with walks and writes in flight
    begin
      int unsigned memerr_before;
      memerr_before  = n_memerr;
      lat_min = 30;
      lat_max = 80;
      for (int i = 0; i < 60; i++) begin
        lba = 32'h1000_0000 + (32'(rnd(0, 1)) << 9) + 32'(rnd(0, 511));
        add_page(8'd2, lba, 1'b0, 1'b0, 1'b0);
      end
      repeat (60) @(posedge clk);
      expect_flush_errors = 1'b1;
      flush_port();
      drain("flush");
      expect_flush_errors = 1'b0;
      if (n_memerr == memerr_before) begin
        fail("flush ended no walk");
      end
      lat_min = 4;
      lat_max = 40;
      for (int i = 0; i < 100; i++) begin
        lba = 32'h1000_0000 + (32'(rnd(0, 1)) << 9) + 32'(rnd(0, 511));
        add_page(8'd2, lba, 1'b0, 1'b0, 1'b0);
      end
      drain("after flush");
    end

    refill(250);

    // mixed traffic with back-pressure and slow completion room
    cq_ready_pct = 60;
    ready_pct    = 50;
    gap_pct      = 20;
    hit_pct      = 10;
    for (int i = 0; i < 1500; i++) begin
      lba = (32'(rnd(0, 1)) << 18) + (32'(rnd(0, 2)) << 9) + 32'(rnd(0, 511));
      if (chance(30)) begin
        add_page(8'd1, lba, 1'b1, zero_of(lba), 1'b0);
      end else begin
        add_page(8'd1, lba, 1'b0, 1'b0, 1'b0);
        recs[int'(next_key) - 1].alt_ok = 1'b1;
      end
    end
    fork
      begin
        drain("mixed");
      end
      begin
        while (outstanding != 0) begin
          @(posedge clk);
          cpl_room <= chance(70);
        end
        cpl_room <= 1'b1;
      end
    join

    // final memory check of every write
    foreach (written[w]) begin
      logic [7:0]  vol;
      logic [31:0] wl;
      vol = 8'(w >> 32);
      wl  = 32'(w);
      lookup(vol, wl, kind, entry, leaf);
      if (entry != written[w]) begin
        fail($sformatf("memory at lba %0h holds %0h, response gave %0h", wl, entry, written[w]));
      end
    end
    // the leaves and the extent of the failed entry write
    if (n_alloc != ext_used.size() + n_aw_zero + 1) begin
      fail($sformatf("cnt_alloc %0d, extents used %0d, leaves %0d plus 1", n_alloc, ext_used.size(),
                     n_aw_zero));
    end
    if (n_alloc + int'(fr_count) != ext_pushed.size()) begin
      fail($sformatf("extents: %0d granted, %0d in the ring, %0d pushed", n_alloc, fr_count, ext_pushed.size()));
    end

    $display("FIGURE reads_issued %0d", n_ar);
    $display("FIGURE walks %0d", n_walk);
    $display("FIGURE fills %0d", n_fill);
    $display("FIGURE updates %0d", n_update);
    $display("FIGURE extents %0d", n_alloc);
    $display("FIGURE attached %0d", n_attach);
    $display("FIGURE forwarded %0d", n_fwd);
    $display("FIGURE deferred %0d", n_restart);
    $display("FIGURE completions %0d", n_cpl);
    $display("FIGURE stale_reads %0d", n_stale);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
