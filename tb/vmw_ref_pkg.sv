// ============================================================================
// vmw_ref_pkg.sv : reference model and scoreboard of the map walker
// ============================================================================

package vmw_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam bit [1:0] OP_READ  = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_CFG_W = 2'd2;
  localparam bit [1:0] OP_CFG_R = 2'd3;

  localparam bit [3:0] ST_OK       = 4'd0;
  localparam bit [3:0] ST_UNMAPPED = 4'd1;
  localparam bit [3:0] ST_ZERO     = 4'd2;
  localparam bit [3:0] ST_RANGE    = 4'd3;
  localparam bit [3:0] ST_LENGTH   = 4'd4;
  localparam bit [3:0] ST_NODIR    = 4'd5;
  localparam bit [3:0] ST_NOSPACE  = 4'd6;
  localparam bit [3:0] ST_MEMERR   = 4'd7;
  localparam bit [3:0] ST_ORDER    = 4'd8;
  localparam bit [3:0] ST_ACK      = 4'd9;

  // page expectation kinds
  localparam int K_EXACT = 0;
  localparam int K_READ  = 1;
  localparam int K_WRITE = 2;
  localparam int K_COUNT = 3;
  localparam int K_PUSH  = 4;

  // zero-burst leaf states
  localparam int ZB_ISSUED = 1;
  localparam int ZB_DONE   = 2;
  localparam int ZB_LINKED = 3;
  localparam int ZB_FAILED = 4;

  // AXI write kinds
  localparam int WK_ENTRY = 0;
  localparam int WK_ZERO  = 1;
  localparam int WK_LINK  = 2;

  // --------------------------------------------------------------------------
  // Failures and the end of a run
  // --------------------------------------------------------------------------

  int unsigned errors   = 0;
  bit          finished = 0;
  bit          stop_now = 0;
  int unsigned max_errors = 5;

  function automatic void fail(string msg);
    if (finished || stop_now) return;
    errors++;
    $display("[%0.3f ns] CHECK FAILED: %s", $realtime, msg);
    if (errors >= max_errors) stop_now = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers (own generator, so both simulators see one sequence)
  // --------------------------------------------------------------------------

  bit [63:0] rng_state = 64'h0123_4567_89ab_cdef;

  function automatic bit [31:0] rnd32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32] ^ rng_state[31:0];
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state = {32'h9e37_79b9 ^ seed, seed * 32'h85eb_ca6b + 32'd1};
    repeat (8) void'(rnd32());
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    if (n == 0) return 0;
    return rnd32() % n;
  endfunction

  function automatic bit chance(int unsigned pct);
    return rnd(100) < pct;
  endfunction

  function automatic bit [63:0] rnd64();
    return {rnd32(), rnd32()};
  endfunction

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------

  bit noise = 0;

  // reserved bits 7:4 and 127:85 carry noise when enabled
  function automatic bit [127:0] with_noise(bit [127:0] d);
    if (noise) begin
      d[7:4]    = rnd32();
      d[127:85] = {rnd32(), rnd32()};
    end
    return d;
  endfunction

  function automatic bit [127:0] req_page(bit [1:0] op, bit [7:0] tag, bit [7:0] vol,
                                          bit [31:0] lba, bit [8:0] len);
    bit [127:0] d = '0;
    d[1:0]   = op;
    d[15:8]  = tag;
    d[23:16] = vol;
    d[55:24] = lba;
    d[64:56] = len;
    return with_noise(d);
  endfunction

  function automatic bit [127:0] req_volume_write(bit [7:0] tag, bit [7:0] vol, bit valid,
                                                  bit [31:0] size, bit [27:0] root);
    bit [127:0] d = '0;
    d[1:0]   = OP_CFG_W;
    d[3:2]   = 2'd0;
    d[15:8]  = tag;
    d[23:16] = vol;
    d[55:24] = size;
    d[83:56] = root;
    d[84]    = valid;
    return with_noise(d);
  endfunction

  function automatic bit [127:0] req_push(bit [7:0] tag, bit [27:0] extent);
    bit [127:0] d = '0;
    d[1:0]   = OP_CFG_W;
    d[3:2]   = 2'd1;
    d[15:8]  = tag;
    d[51:24] = extent;
    return with_noise(d);
  endfunction

  function automatic bit [127:0] req_cfg(bit [1:0] op, bit [1:0] target, bit [7:0] tag,
                                         bit [7:0] vol);
    bit [127:0] d = '0;
    d[1:0]   = op;
    d[3:2]   = target;
    d[15:8]  = tag;
    d[23:16] = vol;
    return with_noise(d);
  endfunction

  function automatic bit [127:0] rsp_word(bit [7:0] tag, bit [8:0] index, bit [3:0] status,
                                          bit [63:0] payload);
    bit [127:0] w = '0;
    w[7:0]    = tag;
    w[16:8]   = index;
    w[20:17]  = status;
    w[127:64] = payload;
    return w;
  endfunction

  function automatic string status_name(bit [3:0] s);
    case (s)
      ST_OK:       return "OK";
      ST_UNMAPPED: return "UNMAPPED";
      ST_ZERO:     return "ZERO";
      ST_RANGE:    return "RANGE_ERROR";
      ST_LENGTH:   return "LENGTH_ERROR";
      ST_NODIR:    return "NO_DIRECTORY";
      ST_NOSPACE:  return "NO_SPACE";
      ST_MEMERR:   return "MEMORY_ERROR";
      ST_ORDER:    return "ORDER_ERROR";
      ST_ACK:      return "CONFIG_ACK";
      default:     return $sformatf("status%0d", s);
    endcase
  endfunction

  function automatic string rsp_text(bit [127:0] w);
    return $sformatf("tag %0d index %0d %s payload %h gen %0d valid %0d rsvd %h",
                     w[7:0], w[16:8], status_name(w[20:17]), w[127:64], w[24:21], w[25],
                     w[63:26]);
  endfunction

  // --------------------------------------------------------------------------
  // Tree addresses
  // --------------------------------------------------------------------------

  function automatic bit [39:0] root_addr(bit [27:0] root, bit [31:0] lba);
    return ({12'd0, root} << 12) + ({26'd0, lba[31:18]} << 3);
  endfunction

  function automatic bit [39:0] dir_addr(bit [27:0] dir, bit [31:0] lba);
    return ({12'd0, dir} << 12) + ({31'd0, lba[17:9]} << 3);
  endfunction

  function automatic bit [39:0] leaf_addr(bit [27:0] leaf, bit [31:0] lba);
    return ({12'd0, leaf} << 12) + ({31'd0, lba[8:0]} << 3);
  endfunction

  // --------------------------------------------------------------------------
  // Map memory image, shared by the AXI slave and the model
  // --------------------------------------------------------------------------

  class vmw_dram;
    bit [63:0] word[bit [36:0]];
    bit [1:0]  rd_err[bit [34:0]];
    bit [1:0]  wr_err[bit [34:0]];

    function bit [63:0] rd(bit [39:0] a);
      if (word.exists(a[39:3])) return word[a[39:3]];
      return 64'd0;
    endfunction

    function void wr(bit [39:0] a, bit [63:0] v);
      word[a[39:3]] = v;
    endfunction

    function bit [255:0] rd_beat(bit [39:0] a);
      bit [255:0] b;
      for (int i = 0; i < 4; i++) b[64*i +: 64] = rd({a[39:5], i[1:0], 3'd0});
      return b;
    endfunction

    function void clear_page(bit [27:0] page);
      for (int i = 0; i < 512; i++) begin
        bit [36:0] k = {page, i[8:0]};
        if (word.exists(k)) word.delete(k);
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expectations
  // --------------------------------------------------------------------------

  typedef struct packed {
    bit [3:0]  st;
    bit [63:0] pl;
    int        wid;
  } outcome_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [8:0] index;
    bit       zero;
  } verdict_t;

  typedef class vmw_desc;

  class vmw_page;
    vmw_desc    desc;
    int         id;
    int         index;
    int         kind;
    bit         zero;
    bit [7:0]   vol;
    bit [31:0]  lba;
    bit [27:0]  root;
    bit [127:0] word;
    bit [31:0]  count_lo;
    bit [31:0]  count_hi;
    outcome_t   seen[$];
    bit         err_ok;
    longint     accept_cycle;
    bit         done;
  endclass

  class vmw_desc;
    bit [127:0] data;
    bit [1:0]   op;
    bit [1:0]   target;
    bit [7:0]   tag;
    int         seq;
    int         npages;
    int         left;
    bit         ordered;
    longint     accept_cycle;
    vmw_page    pages[$];
  endclass

  // --------------------------------------------------------------------------
  // AXI transactions held by the slave model
  // --------------------------------------------------------------------------

  class vmw_axi_read;
    bit [6:0]  id;
    bit [39:0] addr;
    real       t_ar;
    real       due;
  endclass

  class vmw_axi_write;
    bit [6:0]  id;
    bit [39:0] addr;
    bit [7:0]  len;
    bit [1:0]  resp;
    int        wid;
    int        beats;
    real       due;
  endclass

  // --------------------------------------------------------------------------
  // Pass-through pages and queued requests of the bench
  // --------------------------------------------------------------------------

  class vmw_pt_page;
    bit [7:0] tag;
    bit [8:0] index;
    bit       zero;
    bit       dense;
    int       nz_beat;
    int       nz_bit;
    int       gap_pct;
    longint   start_cycle = -1;
    longint   done_cycle = -1;
  endclass

  class vmw_req;
    bit [127:0] data;
    vmw_pt_page dep;
    int         gap;
    bit         probe;
    bit         accepted;
    longint     accept_cycle;
    vmw_desc    desc;
  endclass

  // --------------------------------------------------------------------------
  // Reference model and scoreboard
  // --------------------------------------------------------------------------

  class vmw_ref;
    vmw_dram dram;
    longint  now;

    // volume table
    bit        vol_valid[256];
    bit [31:0] vol_size[256];
    bit [27:0] vol_root[256];
    bit [3:0]  vol_gen[256];

    // free ring: every accepted push in order, and the extents taken
    bit [27:0] ring[$];
    int        ring_pos[bit [27:0]];
    bit        taken[bit [27:0]];
    int        taken_count;
    bit        ghost_ring[bit [27:0]];
    int        ring_cap;
    int        cap_min;
    longint    last_empty;
    bit        ring_uncertain;

    // counters since the last core reset
    int unsigned zero_count;
    int unsigned zero_err_count;
    int unsigned page_count;

    // zero verdicts that the block holds, oldest first
    verdict_t vq[$];

    // requests in flight
    vmw_desc by_tag[256];
    bit      tag_used[256];
    int      next_tag;
    int      next_seq;
    int      open_seq[int];
    vmw_page open_pages[int];
    int      next_page_id;
    vmw_page watch[bit [39:0]][$];
    int      writers_nz[bit [39:0]];
    int      writers_z[bit [39:0]];
    int      writers_leaf[bit [30:0]];
    int      ghost_nz[bit [39:0]];
    int      ghost_z[bit [39:0]];
    int      ghost_leaf[bit [30:0]];
    bit      ghost;
    bit      noc_window;
    bit      noc_seen;
    vmw_page nospace_wait[$];
    vmw_desc vw_open[$];
    longint  nospace_deadline[$];

    // tree registry
    bit [30:0] leaf_owner[bit [27:0]];
    bit        leaf_live[bit [27:0]];
    bit [29:0] dir_owner[bit [27:0]];
    int        zb[bit [27:0]];
    bit [27:0] next_tree_page;
    bit [27:0] extent_count;

    // AXI writes seen
    int        wr_kind[$];
    bit [27:0] wr_page[$];
    bit        wr_bdone[$];
    int        wrote_by[bit [36:0]];

    // last response of each tag and index
    bit [127:0] rsp_log[bit [16:0]];

    // statistics
    int unsigned n_rsp;
    int unsigned n_rsp_status[16];
    longint      last_rsp_cycle;

    function new(vmw_dram d);
      dram = d;
      ring_cap = -1;
      cap_min = 255;
      next_tree_page = 28'h001_0000;
      extent_count = 28'd1;
      for (int i = 0; i < 256; i++) begin
        vol_valid[i] = 0;
        vol_size[i] = 0;
        vol_root[i] = 0;
        vol_gen[i] = 0;
        by_tag[i] = null;
        tag_used[i] = 0;
      end
      for (int i = 0; i < 16; i++) n_rsp_status[i] = 0;
      now = 0;
      taken_count = 0;
      last_empty = 0;
      ring_uncertain = 0;
      zero_count = 0;
      zero_err_count = 0;
      page_count = 0;
      next_tag = 0;
      next_seq = 0;
      next_page_id = 0;
      ghost = 0;
      noc_window = 0;
      noc_seen = 0;
      n_rsp = 0;
      last_rsp_cycle = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    function int alloc_tag();
      for (int i = 0; i < 256; i++) begin
        int t = (next_tag + i) % 256;
        if (!tag_used[t]) begin
          tag_used[t] = 1;
          next_tag = (t + 1) % 256;
          return t;
        end
      end
      return -1;
    endfunction

    function int free_tags();
      int n = 0;
      for (int i = 0; i < 256; i++) if (!tag_used[i]) n++;
      return n;
    endfunction

    function void release_tag(int t);
      if (by_tag[t] == null) tag_used[t] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Tree building (bench side, while the block is quiet)
    // ------------------------------------------------------------------------

    function bit [27:0] new_tree_pages(int n);
      bit [27:0] p = next_tree_page;
      next_tree_page += n;
      return p;
    endfunction

    // Extents are spread over the page numbers above the tree pages, so that
    // every bit of an extent takes both values. An odd factor keeps them distinct.
    function bit [27:0] new_extent();
      bit [27:0] e;
      do begin
        e = extent_count * 28'h0b5_3c9d;
        extent_count++;
      end while (e < 28'h100_0000);
      return e;
    endfunction

    // upper bits of directory links are noise that the block must ignore
    function bit [63:0] link_value(bit [27:0] page);
      bit [63:0] v = {34'd0, page, 2'b01};
      if (noise) begin
        v[63:30] = {rnd32(), rnd32()};
        v[1] = rnd32();
      end
      return v;
    endfunction

    function bit [27:0] ensure_dir(bit [27:0] root, bit [7:0] vol, bit [31:0] lba);
      bit [63:0] r = dram.rd(root_addr(root, lba));
      bit [27:0] d;
      if (r[0]) return r[29:2];
      d = new_tree_pages(1);
      dram.wr(root_addr(root, lba), link_value(d));
      dir_owner[d] = {vol, 8'd0, lba[31:18]};
      return d;
    endfunction

    function bit [27:0] ensure_leaf(bit [27:0] root, bit [7:0] vol, bit [31:0] lba);
      bit [27:0] d = ensure_dir(root, vol, lba);
      bit [63:0] e = dram.rd(dir_addr(d, lba));
      bit [27:0] l;
      dir_owner[d] = {vol, 8'd0, lba[31:18]};
      if (e[0]) return e[29:2];
      l = new_tree_pages(1);
      dram.wr(dir_addr(d, lba), link_value(l));
      leaf_owner[l] = {vol, lba[31:9]};
      leaf_live[l] = 1;
      return l;
    endfunction

    function void set_entry(bit [27:0] root, bit [7:0] vol, bit [31:0] lba, bit [63:0] v);
      bit [27:0] l = ensure_leaf(root, vol, lba);
      dram.wr(leaf_addr(l, lba), v);
      if (wrote_by.exists(leaf_addr(l, lba) >> 3)) wrote_by.delete(leaf_addr(l, lba) >> 3);
    endfunction

    function bit [63:0] get_entry(bit [27:0] root, bit [31:0] lba);
      bit [63:0] r = dram.rd(root_addr(root, lba));
      bit [63:0] d;
      if (!r[0]) return 64'd0;
      d = dram.rd(dir_addr(r[29:2], lba));
      if (!d[0]) return 64'd0;
      return dram.rd(leaf_addr(d[29:2], lba));
    endfunction

    function bit leaf_exists(bit [27:0] root, bit [31:0] lba);
      bit [63:0] r = dram.rd(root_addr(root, lba));
      bit [63:0] d;
      if (!r[0]) return 0;
      d = dram.rd(dir_addr(r[29:2], lba));
      return d[0];
    endfunction

    // random entry of a given state mix, as the host could have stored it
    function bit [63:0] random_entry(int pct_mapped, int pct_zero, int pct_odd);
      bit [63:0] v = {34'd0, rnd32() & 32'h0fff_ffff, 2'b00};
      int r = rnd(100);
      if (r < pct_mapped) v[1:0] = 2'd1;
      else if (r < pct_mapped + pct_zero) v[1:0] = 2'd2;
      else if (r < pct_mapped + pct_zero + pct_odd) v[1:0] = 2'd3;
      else v = 64'd0;
      if (noise && v != 0 && chance(30)) v[63:30] = {rnd32(), rnd32()};
      return v;
    endfunction

    // fills a whole leaf (512 pages from a 512-aligned LBA)
    function void fill_leaf(bit [27:0] root, bit [7:0] vol, bit [31:0] lba,
                            int pct_mapped, int pct_zero, int pct_odd);
      bit [27:0] l = ensure_leaf(root, vol, lba);
      for (int i = 0; i < 512; i++) begin
        bit [31:0] a = {lba[31:9], i[8:0]};
        dram.wr(leaf_addr(l, a), random_entry(pct_mapped, pct_zero, pct_odd));
      end
    endfunction

    // garbage in a page that may later become a leaf
    function void soil_page(bit [27:0] page);
      for (int i = 0; i < 8; i++) dram.wr({page, 12'd0} + (rnd(512) << 3), rnd64() | 64'd1);
    endfunction

    // ------------------------------------------------------------------------
    // Resolution of a page against the memory image
    // ------------------------------------------------------------------------

    function outcome_t resolve(bit [27:0] root, bit [31:0] lba);
      outcome_t  o;
      bit [63:0] r;
      bit [63:0] d;
      bit [63:0] e;
      bit [39:0] la;
      o.wid = -1;
      o.pl = 64'd0;
      r = dram.rd(root_addr(root, lba));
      if (!r[0]) begin
        o.st = ST_NODIR;
        return o;
      end
      d = dram.rd(dir_addr(r[29:2], lba));
      if (!d[0]) begin
        o.st = ST_UNMAPPED;
        return o;
      end
      la = leaf_addr(d[29:2], lba);
      e = dram.rd(la);
      if (wrote_by.exists(la[39:3])) o.wid = wrote_by[la[39:3]];
      o.pl = e;
      case (e[1:0])
        2'd1:    o.st = ST_OK;
        2'd2:    o.st = ST_ZERO;
        default: o.st = ST_UNMAPPED;
      endcase
      return o;
    endfunction

    // the three beats that a walk of this page reads
    function bit path_has(bit [27:0] root, bit [31:0] lba, bit [34:0] beat);
      bit [63:0] r;
      bit [63:0] d;
      bit [39:0] a;
      a = root_addr(root, lba);
      if (a[39:5] == beat) return 1;
      r = dram.rd(a);
      if (!r[0]) return 0;
      a = dir_addr(r[29:2], lba);
      if (a[39:5] == beat) return 1;
      d = dram.rd(a);
      if (!d[0]) return 0;
      a = leaf_addr(d[29:2], lba);
      return a[39:5] == beat;
    endfunction

    function void note_seen(vmw_page p);
      outcome_t o = resolve(p.root, p.lba);
      if (p.seen.size() == 0 || p.seen[$] != o) p.seen.push_back(o);
    endfunction

    function void refresh_page(bit [7:0] vol, bit [31:0] lba);
      bit [39:0] k = {vol, lba};
      if (!watch.exists(k)) return;
      for (int i = 0; i < watch[k].size(); i++) note_seen(watch[k][i]);
    endfunction

    function void refresh_leaf(bit [7:0] vol, bit [31:0] lba);
      for (int i = 0; i < 512; i++) refresh_page(vol, {lba[31:9], i[8:0]});
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance of a descriptor
    // ------------------------------------------------------------------------

    function vmw_page add_page(vmw_desc ds, int index, int kind);
      vmw_page p = new();
      p.desc = ds;
      p.id = next_page_id++;
      p.index = index;
      p.kind = kind;
      p.accept_cycle = now;
      p.err_ok = noc_window;
      p.done = 0;
      ds.pages.push_back(p);
      open_pages[p.id] = p;
      return p;
    endfunction

    function void add_exact(vmw_desc ds, int index, bit [3:0] st, bit [63:0] pl);
      vmw_page p = add_page(ds, index, K_EXACT);
      p.word = rsp_word(ds.tag, index[8:0], st, pl);
    endfunction

    function bit quiet();
      return open_pages.size() == 0;
    endfunction

    function int open_write_pages();
      int n = 0;
      foreach (open_pages[i]) if (open_pages[i].kind == K_WRITE) n++;
      return n;
    endfunction

    function int ring_level();
      return ring.size() - taken_count;
    endfunction

    function void accept(bit [127:0] d);
      vmw_desc   ds = new();
      bit [7:0]  vol;
      bit [31:0] lba;
      int        len;
      ds.data = d;
      ds.op = d[1:0];
      ds.target = d[3:2];
      ds.tag = d[15:8];
      ds.seq = next_seq++;
      ds.accept_cycle = now;
      ds.ordered = 0;
      vol = d[23:16];
      lba = d[55:24];
      len = d[64:56];
      if (by_tag[ds.tag] != null) fail($sformatf("bench: tag %0d sent while in use", ds.tag));
      by_tag[ds.tag] = ds;
      tag_used[ds.tag] = 1;
      open_seq[ds.seq] = 1;
      case (ds.op)
        OP_READ, OP_WRITE: begin
          if (len == 0 || len > 256) begin
            add_exact(ds, 0, ST_LENGTH, 64'd0);
          end else begin
            bit       range_bad;
            bit [3:0] verdict[];
            verdict = new[len];
            range_bad = !vol_valid[vol] || ({1'b0, lba} + 33'(len) > {1'b0, vol_size[vol]});
            if (ds.op == OP_WRITE) begin
              for (int i = 0; i < len; i++) verdict[i] = take_verdict(ds.tag, i);
            end
            for (int i = 0; i < len; i++) begin
              if (range_bad) begin
                if (ds.op == OP_WRITE && verdict[i] == 2)
                  fail("bench: RANGE_ERROR write without its data");
                add_exact(ds, i, ST_RANGE, 64'd0);
              end else if (ds.op == OP_WRITE && verdict[i] == 2) begin
                add_exact(ds, i, ST_ORDER, 64'd0);
              end else begin
                vmw_page p = add_page(ds, i, ds.op == OP_WRITE ? K_WRITE : K_READ);
                bit [39:0] k;
                p.vol = vol;
                p.lba = lba + i;
                p.root = vol_root[vol];
                p.zero = verdict[i][0];
                k = {vol, p.lba};
                watch[k].push_back(p);
                note_seen(p);
                page_count++;
                if (ds.op == OP_WRITE && p.zero) zero_count++;
                if (ds.op == OP_WRITE) begin
                  if (p.zero) writers_z[k] = writers_z.exists(k) ? writers_z[k] + 1 : 1;
                  else writers_nz[k] = writers_nz.exists(k) ? writers_nz[k] + 1 : 1;
                  writers_leaf[k[39:9]] = writers_leaf.exists(k[39:9]) ?
                                          writers_leaf[k[39:9]] + 1 : 1;
                end
              end
            end
          end
        end
        OP_CFG_W: begin
          if (ds.target == 2'd0) begin
            ds.ordered = 1;
            vw_open.push_back(ds);
            vol_valid[vol] = d[84];
            vol_size[vol] = d[55:24];
            vol_root[vol] = d[83:56];
            vol_gen[vol] = vol_gen[vol] + 1;
            add_exact(ds, 0, ST_ACK, 64'd0);
          end else if (ds.target == 2'd1) begin
            bit [27:0] e = d[51:24];
            bit        room;
            ds.ordered = 1;
            if (open_write_pages() != 0) fail("bench: free-ring push with writes in flight");
            if (ring_uncertain) fail("bench: free-ring push before the ring was read back");
            if (ring_cap < 0) begin
              // the capacity is learned from the first refusal
              vmw_page p;
              foreach (open_pages[i])
                if (open_pages[i].kind == K_PUSH) fail("bench: pushes overlap before the ring size is known");
              p = add_page(ds, 0, K_PUSH);
              p.word = rsp_word(ds.tag, 0, ST_ACK, 64'd0);
              p.count_lo = ring_level();
              p.count_hi = {4'd0, e};
            end else begin
              room = ring_level() < ring_cap;
              add_exact(ds, 0, room ? ST_ACK : ST_NOSPACE, 64'd0);
              if (room) push_extent(e);
            end
          end else begin
            add_exact(ds, 0, ST_LENGTH, 64'd0);
          end
        end
        OP_CFG_R: begin
          if (ds.target == 2'd0) begin
            vmw_page p = add_page(ds, 0, K_EXACT);
            p.word = rsp_word(ds.tag, 0, ST_ACK, {4'd0, vol_root[vol], vol_size[vol]});
            p.word[24:21] = vol_gen[vol];
            p.word[25] = vol_valid[vol];
          end else if (ds.target == 2'd2) begin
            vmw_page p = add_page(ds, 0, K_COUNT);
            p.word = rsp_word(ds.tag, 0, ST_ACK, 64'd0);
            set_count_range(p, vol);
          end else begin
            add_exact(ds, 0, ST_LENGTH, 64'd0);
          end
        end
      endcase
      ds.npages = ds.pages.size();
      ds.left = ds.npages;
    endfunction

    function void push_extent(bit [27:0] e);
      if (ring_pos.exists(e)) fail($sformatf("bench: extent %h pushed twice", e));
      ring_pos[e] = ring.size();
      ring.push_back(e);
    endfunction

    // counter reads are exact when nothing else is in flight
    function void set_count_range(vmw_page p, bit [7:0] n);
      bit q = (open_pages.size() == 1);
      p.count_lo = 0;
      p.count_hi = 32'hffff_ffff;
      case (n)
        // a page restarted after waiting for an owner starts a walk again
        8'd0: p.count_hi = page_count;
        8'd1: p.count_hi = 32'hffff_ffff;
        8'd2: begin
          if (q && !ring_uncertain) begin
            p.count_lo = taken_count;
            p.count_hi = taken_count;
          end
        end
        8'd3: p.count_hi = 0;
        8'd4: begin
          if (q && !noc_seen) begin
            p.count_lo = zero_count;
            p.count_hi = zero_count;
          end
        end
        8'd5: begin
          if (q && !ring_uncertain) begin
            p.count_lo = ring_level();
            p.count_hi = ring_level();
          end else begin
            p.count_hi = ring.size();
          end
        end
        default: fail($sformatf("bench: read of counter %0d", n));
      endcase
    endfunction

    // returns 0 or 1 (the verdict's zero bit), or 2 when it is missing; the
    // oldest verdict is discarded while it has a lower index of the same tag,
    // or another tag while a verdict of this tag is held
    function bit [3:0] take_verdict(bit [7:0] tag, int index);
      bit held = 0;
      foreach (vq[i]) if (vq[i].tag == tag) held = 1;
      while (vq.size() != 0) begin
        verdict_t v = vq[0];
        if (v.tag == tag && v.index == index[8:0]) begin
          void'(vq.pop_front());
          return {3'd0, v.zero};
        end
        if (v.tag == tag ? v.index < index[8:0] : held) void'(vq.pop_front());
        else return 4'd2;
      end
      return 4'd2;
    endfunction

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    function bit bdone(int wid);
      if (wid < 0) return 1;
      return wr_bdone[wid];
    endfunction

    function bit read_allowed(vmw_page p, bit [3:0] st, bit [63:0] pl);
      foreach (p.seen[i]) begin
        if (p.seen[i].st == st && (p.seen[i].pl == pl || (st == ST_UNMAPPED && pl == 0)))
          return 1;
      end
      return st == ST_MEMERR && pl == 0 && p.err_ok;
    endfunction

    function bit write_allowed(vmw_page p, bit [3:0] st, bit [63:0] pl);
      foreach (p.seen[i]) begin
        outcome_t o = p.seen[i];
        if (st == ST_OK && o.st == ST_OK && o.pl == pl && bdone(o.wid)) return 1;
        if (st == ST_ZERO && p.zero && o.st == ST_ZERO && o.pl == pl && bdone(o.wid)) return 1;
        if (st == ST_NODIR && o.st == ST_NODIR && pl == 0) return 1;
      end
      return st == ST_MEMERR && pl == 0 && p.err_ok;
    endfunction

    function string page_text(vmw_page p);
      string s = $sformatf("%s vol %0d lba %h zero %0d, allowed:",
                           p.kind == K_WRITE ? "WRITE" : "READ", p.vol, p.lba, p.zero);
      foreach (p.seen[i])
        s = {s, $sformatf(" %s %h%s", status_name(p.seen[i].st), p.seen[i].pl,
                          bdone(p.seen[i].wid) ? "" : "(before B)")};
      if (p.err_ok) s = {s, " MEMORY_ERROR"};
      return s;
    endfunction

    function void respond(bit [127:0] w);
      bit [7:0]  tag = w[7:0];
      int        index = w[16:8];
      bit [3:0]  st = w[20:17];
      bit [63:0] pl = w[127:64];
      vmw_desc   ds = by_tag[tag];
      vmw_page   p;
      bit        ok;
      n_rsp++;
      n_rsp_status[st]++;
      last_rsp_cycle = now;
      rsp_log[{tag, w[16:8]}] = w;
      if (ds == null) begin
        fail($sformatf("response with no request in flight: %s", rsp_text(w)));
        return;
      end
      if (index >= ds.npages || ds.pages[index].done) begin
        fail($sformatf("response index not expected or repeated: %s", rsp_text(w)));
        return;
      end
      p = ds.pages[index];
      case (p.kind)
        K_EXACT: ok = (w == p.word);
        K_COUNT: ok = w[63:0] == p.word[63:0] && w[127:96] == 0
                      && w[95:64] >= p.count_lo && w[95:64] <= p.count_hi;
        K_PUSH: begin
          ok = (w == rsp_word(tag, 0, ST_ACK, 0) || w == rsp_word(tag, 0, ST_NOSPACE, 0));
          if (ok && w[20:17] == ST_ACK) begin
            ok = p.count_lo < 257;
            cap_min = p.count_lo + 1;
            push_extent(p.count_hi[27:0]);
          end else if (ok) begin
            ok = p.count_lo >= cap_min;
            ring_cap = p.count_lo;
            $display("NOTE the free ring holds %0d extents", ring_cap);
          end
        end
        default: begin
          ok = (w[63:21] == 0);
          if (p.kind == K_READ) ok &= read_allowed(p, st, pl);
          else ok &= write_allowed(p, st, pl);
          if (!ok && p.kind == K_WRITE && st == ST_NOSPACE && pl == 0 && w[63:21] == 0) begin
            if (ring_level() == 0 || last_empty >= p.accept_cycle) begin
              ok = 1;
            end else begin
              // the model learns of the last grant from the AXI port, a little later
              nospace_wait.push_back(p);
              nospace_deadline.push_back(now + 400);
              ok = 1;
            end
          end
        end
      endcase
      if (!ok) begin
        if (p.kind == K_COUNT)
          fail($sformatf("response %s, expected counter %0d of %0d to %0d", rsp_text(w),
                         ds.data[23:16], p.count_lo, p.count_hi));
        else if (p.kind != K_READ && p.kind != K_WRITE)
          fail($sformatf("response %s, expected %s", rsp_text(w), rsp_text(p.word)));
        else
          fail($sformatf("response %s; %s", rsp_text(w), page_text(p)));
      end
      if (ds.ordered) begin
        int first;
        void'(open_seq.first(first));
        if (first != ds.seq)
          fail($sformatf("configuration write tag %0d answered before earlier requests", tag));
      end
      close_page(p);
    endfunction

    function void close_page(vmw_page p);
      vmw_desc ds = p.desc;
      p.done = 1;
      open_pages.delete(p.id);
      if (p.kind == K_READ || p.kind == K_WRITE) begin
        bit [39:0] k = {p.vol, p.lba};
        if (watch.exists(k)) begin
          for (int i = 0; i < watch[k].size(); i++) begin
            if (watch[k][i] == p) begin
              watch[k].delete(i);
              break;
            end
          end
          if (watch[k].size() == 0) watch.delete(k);
        end
        if (p.kind == K_WRITE) begin
          if (p.zero) writers_z[k]--;
          else writers_nz[k]--;
          writers_leaf[k[39:9]]--;
        end
      end
      ds.left--;
      if (ds.left == 0) begin
        foreach (vw_open[i]) begin
          if (vw_open[i] == ds) begin
            vw_open.delete(i);
            break;
          end
        end
        open_seq.delete(ds.seq);
        by_tag[ds.tag] = null;
        tag_used[ds.tag] = 0;
      end
    endfunction

    // once a cycle
    function void tick(longint cycle);
      now = cycle;
      if (ring_level() == 0) last_empty = now;
      for (int i = nospace_wait.size() - 1; i >= 0; i--) begin
        if (ring_level() == 0) begin
          nospace_wait.delete(i);
          nospace_deadline.delete(i);
        end else if (now > nospace_deadline[i]) begin
          fail($sformatf("NO_SPACE for %s while the free ring held %0d extents",
                         page_text(nospace_wait[i]), ring_level()));
          nospace_wait.delete(i);
          nospace_deadline.delete(i);
        end
      end
    endfunction

    function int open_count();
      return open_pages.size();
    endfunction

    // sequence number of the oldest volume write that has requests ahead of
    // it still open, else -1
    function int vw_blocked_seq();
      int first;
      if (vw_open.size() == 0) return -1;
      void'(open_seq.first(first));
      if (first < vw_open[0].seq) return vw_open[0].seq;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // AXI writes, checked against what the requests in flight allow
    // ------------------------------------------------------------------------

    function bit writer(bit [39:0] k, bit z);
      if (z) return (writers_z.exists(k) && writers_z[k] > 0) || (ghost && ghost_z.exists(k));
      return (writers_nz.exists(k) && writers_nz[k] > 0) || (ghost && ghost_nz.exists(k));
    endfunction

    function bit leaf_writer(bit [30:0] k);
      return (writers_leaf.exists(k) && writers_leaf[k] > 0) || (ghost && ghost_leaf.exists(k));
    endfunction

    function void take_extent(bit [27:0] e, string what);
      if (taken.exists(e)) begin
        fail($sformatf("%s uses extent %h, already taken", what, e));
        return;
      end
      if (ghost_ring.exists(e)) begin
        ghost_ring.delete(e);
        taken[e] = 1;
        return;
      end
      if (!ring_pos.exists(e)) begin
        fail($sformatf("%s uses page %h, which is not on the free ring", what, e));
        return;
      end
      taken[e] = 1;
      taken_count++;
      if (ring_level() == 0) last_empty = now;
    endfunction

    function int new_write(int kind, bit [27:0] page);
      wr_kind.push_back(kind);
      wr_page.push_back(page);
      wr_bdone.push_back(0);
      return wr_kind.size() - 1;
    endfunction

    // AW of a 128-beat zero burst
    function int zero_burst(bit [39:0] addr);
      bit [27:0] page = addr[39:12];
      if (addr[11:0] != 0) fail($sformatf("zero burst at unaligned address %h", addr));
      if (open_write_pages() == 0 && !ghost) fail($sformatf("zero burst at %h with no write in flight", addr));
      take_extent(page, "zero burst");
      zb[page] = ZB_ISSUED;
      return new_write(WK_ZERO, page);
    endfunction

    // last beat of a zero burst taken
    function void zero_burst_data(int wid, bit err);
      if (!err) dram.clear_page(wr_page[wid]);
    endfunction

    // single-beat write of one entry
    function int entry_write(bit [39:0] addr, int lane, bit [63:0] v, bit err);
      bit [36:0] wa = {addr[39:5], lane[1:0]};
      bit [27:0] page = wa[36:9];
      bit [63:0] cur = dram.rd({wa, 3'd0});
      int        wid;
      if (v[63:30] != 0) fail($sformatf("entry %h written at %h has bits 63:30 set", v, {wa, 3'd0}));
      if (leaf_owner.exists(page)) begin
        bit [7:0]  vol = leaf_owner[page][30:23];
        bit [31:0] lba = {leaf_owner[page][22:0], wa[8:0]};
        wid = new_write(WK_ENTRY, page);
        if (!leaf_live[page]) fail($sformatf("entry written into leaf %h before its link completed", page));
        if (v[1:0] == 2'd1) begin
          if (cur[1:0] == 2'd1)
            fail($sformatf("vol %0d lba %h: mapped entry %h overwritten with %h", vol, lba, cur, v));
          if (!writer({vol, lba}, 0))
            fail($sformatf("vol %0d lba %h: entry %h written with no non-zero write in flight", vol, lba, v));
          take_extent(v[29:2], $sformatf("vol %0d lba %h entry", vol, lba));
        end else if (v[1:0] == 2'd2) begin
          if (cur[1:0] == 2'd1 || cur[1:0] == 2'd2)
            fail($sformatf("vol %0d lba %h: entry %h overwritten with ZERO %h", vol, lba, cur, v));
          if (v[29:2] != 0 && v[29:2] != cur[29:2])
            fail($sformatf("vol %0d lba %h: ZERO entry %h carries a page", vol, lba, v));
          if (!writer({vol, lba}, 1))
            fail($sformatf("vol %0d lba %h: ZERO entry written with no zero write in flight", vol, lba));
        end else begin
          fail($sformatf("vol %0d lba %h: entry written with state %0d", vol, lba, v[1:0]));
        end
        if (!err) begin
          dram.wr({wa, 3'd0}, v);
          wrote_by[wa] = wid;
          refresh_page(vol, lba);
        end
      end else if (dir_owner.exists(page)) begin
        bit [7:0]  vol = dir_owner[page][29:22];
        bit [31:0] lba = {dir_owner[page][13:0], wa[8:0], 9'd0};
        bit [27:0] leaf = v[29:2];
        wid = new_write(WK_LINK, leaf);
        if (!v[0]) fail($sformatf("directory entry %h written without valid", v));
        if (cur[0]) fail($sformatf("vol %0d lba %h: valid directory entry %h overwritten with %h",
                                   vol, lba, cur, v));
        if (!zb.exists(leaf) || zb[leaf] != ZB_DONE)
          fail($sformatf("vol %0d lba %h: link to page %h, which has no completed zero burst",
                         vol, lba, leaf));
        if (!leaf_writer({vol, lba[31:9]}))
          fail($sformatf("vol %0d lba %h: leaf linked with no write in flight", vol, lba));
        if (!err) begin
          dram.wr({wa, 3'd0}, v);
          zb[leaf] = ZB_LINKED;
          leaf_owner[leaf] = {vol, lba[31:9]};
          leaf_live[leaf] = 0;
          refresh_leaf(vol, lba);
        end
      end else begin
        wid = new_write(WK_ENTRY, page);
        fail($sformatf("write of %h at %h, outside every directory and leaf", v, {wa, 3'd0}));
      end
      return wid;
    endfunction

    // write response taken by the block
    function void write_done(int wid, bit err);
      bit [27:0] page = wr_page[wid];
      wr_bdone[wid] = 1;
      case (wr_kind[wid])
        WK_ZERO: begin
          zb[page] = err ? ZB_FAILED : ZB_DONE;
          if (err) flag_leaf_writers();
        end
        WK_LINK: begin
          if (!err) leaf_live[page] = 1;
          else begin
            zb[page] = ZB_FAILED;
            flag_leaf_writers();
          end
        end
        default: begin
          if (err && leaf_owner.exists(page)) flag_writers_in(leaf_owner[page]);
        end
      endcase
    endfunction

    function void flag_leaf_writers();
      foreach (open_pages[i]) if (open_pages[i].kind == K_WRITE) open_pages[i].err_ok = 1;
    endfunction

    function void flag_writers_in(bit [30:0] leafkey);
      foreach (open_pages[i]) begin
        vmw_page p = open_pages[i];
        if (p.kind == K_WRITE && {p.vol, p.lba[31:9]} == leafkey) p.err_ok = 1;
      end
    endfunction

    // read answered with an error: every page whose walk reads that beat may fail
    function void read_error(bit [39:0] addr);
      foreach (open_pages[i]) begin
        vmw_page p = open_pages[i];
        if ((p.kind == K_READ || p.kind == K_WRITE) && path_has(p.root, p.lba, addr[39:5]))
          p.err_ok = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // the core side forgets everything; bursts already started may still land
    function void core_reset();
      foreach (open_pages[i]) begin
        vmw_page p = open_pages[i];
        if (p.kind == K_WRITE) begin
          bit [39:0] k = {p.vol, p.lba};
          if (p.zero) ghost_z[k] = 1;
          else ghost_nz[k] = 1;
          ghost_leaf[k[39:9]] = 1;
        end
      end
      ghost = 1;
      for (int i = 0; i < ring.size(); i++) if (!taken.exists(ring[i])) ghost_ring[ring[i]] = 1;
      open_pages.delete();
      open_seq.delete();
      vw_open.delete();
      watch.delete();
      writers_nz.delete();
      writers_z.delete();
      writers_leaf.delete();
      nospace_wait.delete();
      nospace_deadline.delete();
      for (int i = 0; i < 256; i++) begin
        by_tag[i] = null;
        tag_used[i] = 0;
        vol_valid[i] = 0;
        vol_size[i] = 0;
        vol_root[i] = 0;
        vol_gen[i] = 0;
      end
      vq.delete();
      ring.delete();
      ring_pos.delete();
      taken_count = 0;
      ring_uncertain = 0;
      noc_seen = 0;
      zero_count = 0;
      zero_err_count = 0;
      page_count = 0;
    endfunction

    // leaves that a core reset cut off before their link are lost with their extent
    function void end_ghost();
      foreach (zb[p]) if (zb[p] == ZB_ISSUED || zb[p] == ZB_DONE) zb[p] = ZB_FAILED;
      ghost = 0;
      ghost_nz.delete();
      ghost_z.delete();
      ghost_leaf.delete();
      ghost_ring.delete();
    endfunction

    // map-memory reset: every walk in flight may end with MEMORY_ERROR
    function void noc_reset_begin();
      noc_window = 1;
      noc_seen = 1;
      ring_uncertain = 1;
      foreach (open_pages[i]) open_pages[i].err_ok = 1;
    endfunction

    function void noc_reset_end();
      noc_window = 0;
    endfunction

    // the free-extent counter read while quiet: extents granted to walks that a
    // map-memory reset ended are taken from the head of the ring
    function void ring_resync(int level);
      int n = ring.size() - level;
      if (level < 0 || n < taken_count) begin
        fail($sformatf("free extents %0d, but %0d of %0d pushed extents were seen in use",
                       level, taken_count, ring.size()));
        return;
      end
      for (int i = 0; i < ring.size(); i++) begin
        if (i < n && !taken.exists(ring[i])) begin
          taken[ring[i]] = 1;
          taken_count++;
        end else if (i >= n && taken.exists(ring[i])) begin
          fail($sformatf("extent %h taken out of ring order", ring[i]));
        end
      end
      ring_uncertain = 0;
    endfunction

    // extents are granted from the head of the ring
    function void check_ring_order();
      for (int i = 0; i < ring.size(); i++) begin
        if ((i < taken_count) != taken.exists(ring[i])) begin
          fail($sformatf("extent %0d of the ring (%h) %s, with %0d taken", i, ring[i],
                         taken.exists(ring[i]) ? "taken" : "not taken", taken_count));
          return;
        end
      end
    endfunction

    // every zero burst that completed was linked, or the walk failed
    function void check_leaves();
      foreach (zb[p]) begin
        if (zb[p] == ZB_DONE && !ghost && !ring_uncertain)
          fail($sformatf("leaf page %h was zeroed but never linked", p));
      end
    endfunction

  endclass

endpackage
