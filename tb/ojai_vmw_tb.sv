// ============================================================================
// ojai_vmw_tb.sv : self-checking top-level testbench
// ============================================================================
//
// Runs, one plusargs entry each (+period_ns=<clk_core period> is added last;
// +contexts=N gives the block's CONTEXTS to the walk-rate figure, 32 if absent).
// The misses run takes +lines=N (1536 if absent) and +read_ns=T, the slave's
// read latency (100 if absent):
//   +test=workload +seed=1 +contexts=32   hit, miss and mixed phases, pass-through on every cycle
//   +test=hits               warmed cache, long READ hit stream, hit latency
//   +test=misses +contexts=32             all-miss READs to distinct lines, walk rate
//   +test=misses +contexts=100 +lines=2400 +read_ns=96
//                            the same with the block built with CONTEXTS = 100
//   +test=range              range check edges, lengths, targets, counters
//   +test=order              pass-through bits, verdict order, 512 pages ahead
//   +test=alloc              allocation races, leaf creation in every context, cached
//                            writes, a restart beside held walks, free ring full and empty
//   +test=config             configuration with traffic, generation wrap
//   +test=errors             AXI error responses, response back-pressure
//   +test=reset              each reset in traffic, minimum resets at varied offsets,
//                            resets while handshake outputs are high, a core reset
//                            with slow reads, resets in test mode
//   +test=stress +seed=2     mixed traffic with AXI stalls, jitter and back-pressure
//   +test=restart            first writes of a cached line that wait for its owner and
//                            restart at the leaf, in every context

module ojai_vmw_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vmw_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  string       test        = "workload";
  int unsigned seed        = 1;
  int          contexts    = 32;
  int          miss_lines  = 1536;
  real         core_period = 0.9259;
  real         noc_period  = 0.8;
  longint      max_cycles  = 200000;
  int          hang_limit  = 20000;
  bit          trace_rsp   = 0;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_noc    = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_noc_n  = 1'b1;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  logic         req_valid  = 1'b0;
  logic         req_ready;
  logic [127:0] req_data   = '0;
  logic [511:0] pt_in_data = '0;
  logic [63:0]  pt_in_side = '0;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_side;
  logic         rsp_valid;
  logic         rsp_ready  = 1'b0;
  logic [127:0] rsp_data;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [6:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [6:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [6:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [6:0]   axi_bid;
  logic [1:0]   axi_bresp;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the map-memory clock starts at an odd phase against the core clock
  initial begin
    #0.173;
    forever begin
      #(noc_period / 2.0);
      clk_noc = ~clk_noc;
    end
  end

  ojai_vmw dut (
    .clk_core    (clk_core),
    .clk_noc     (clk_noc),
    .rst_core_n  (rst_core_n),
    .rst_noc_n   (rst_noc_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  vmw_axi_mem u_mem (
    .clk     (clk_noc),
    .rst_n   (rst_noc_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  vmw_ref     model;
  event       tick;
  longint     cycle           = 0;

  // resets as seen from the core clock
  int         core_age        = 0;
  bit         core_acted      = 0;
  longint     core_assert_at  = -1;
  longint     core_release_at = -1;
  bit         noc_low_seen    = 0;

  // requests
  vmw_req     req_q[$];
  vmw_req     req_hi[$];
  vmw_req     req_cur         = null;
  bit         req_hold        = 0;
  int unsigned n_accepted     = 0;
  longint     last_progress   = 0;
  longint     first_accept_after_reset = -1;

  // responses
  int         rsp_mode        = 0;
  int         rsp_pct         = 100;
  int unsigned n_taken        = 0;
  int unsigned n_hit_window   = 0;
  bit         count_window    = 0;
  longint     rsp_cycle[bit [16:0]];

  // req_ready seen high while a volume write waited behind earlier requests
  int         ready_vw_seq    = -1;
  longint     ready_vw_cycle  = -1;

  // verdicts stored since the last core reset, which sets the store position
  int unsigned n_verdicts     = 0;

  // hit latency probe
  longint     probe_edge      = -1;
  int         probe_latency   = -1;

  // pass-through
  vmw_pt_page pt_q[$];
  vmw_pt_page pt_cur          = null;
  int         pt_beat         = 0;
  bit         pt_idle_random  = 1;
  int         pt_walk         = -1;
  bit [511:0] pt_hist_data[4];
  bit [63:0]  pt_hist_side[4];
  int unsigned n_pt_checked   = 0;
  int unsigned n_pt_pages     = 0;

  // figures
  int         fig_hit_kcycle  = -1;
  int         fig_hit_latency = -1;
  int         fig_miss_pct    = -1;

  // --------------------------------------------------------------------------
  // Per-cycle driver and monitor, at the falling edge of clk_core
  // --------------------------------------------------------------------------

  // page beat: a non-zero page has one set bit in one beat, or random data
  function automatic void pt_page_beat(vmw_pt_page p, int beat, output bit [511:0] data,
                                       output bit [63:0] side);
    data = '0;
    if (!p.zero) begin
      if (p.dense) begin
        for (int i = 0; i < 16; i++) data[32*i +: 32] = rnd32();
        if (data == 0) data[0] = 1'b1;
      end else if (beat == p.nz_beat) begin
        data[p.nz_bit] = 1'b1;
      end
    end
    side = {rnd32(), 12'(rnd32()), p.index, p.tag, beat == 63, beat == 0, 1'b1};
  endfunction

  // Handle tests stand alone in their own if, never inside a longer
  // condition: Verilator's coverage build evaluates such conditions wrongly.
  function automatic void drive_pt();
    bit [511:0] data;
    bit [63:0]  side;
    bit         page_beat;
    if (pt_cur == null) begin
      if (pt_q.size() != 0) begin
        pt_cur = pt_q.pop_front();
        pt_beat = 0;
      end
    end
    page_beat = 0;
    if (pt_cur != null) begin
      if (pt_beat == 0) page_beat = 1;
      else page_beat = !chance(pt_cur.gap_pct);
    end
    if (page_beat) begin
      pt_page_beat(pt_cur, pt_beat, data, side);
      if (pt_beat == 0) pt_cur.start_cycle = cycle;
      if (pt_beat == 63) begin
        bit lost;
        pt_cur.done_cycle = cycle;
        lost = core_assert_at >= 0 && cycle >= core_assert_at &&
               (core_release_at < core_assert_at || pt_cur.start_cycle <= core_release_at + 4);
        if (!lost) begin
          model.vq.push_back('{tag: pt_cur.tag, index: pt_cur.index, zero: pt_cur.zero});
          n_verdicts++;
        end
        n_pt_pages++;
        pt_cur = null;
      end else begin
        pt_beat++;
      end
    end else if (pt_walk >= 0) begin
      {side, data} = '0;
      if (pt_walk < 512) data[pt_walk] = 1'b1;
      else side[pt_walk - 512] = 1'b1;
      side[0] = 1'b0;
      pt_walk = (pt_walk + 1) % 576;
    end else begin
      for (int i = 0; i < 16; i++) data[32*i +: 32] = pt_idle_random ? rnd32() : 32'd0;
      side = rnd64();
      side[0] = 1'b0;
    end
    pt_in_data = data;
    pt_in_side = side;
    pt_hist_data[cycle % 4] = data;
    pt_hist_side[cycle % 4] = side;
  endfunction

  function automatic bit req_eligible(vmw_req r);
    if (r.dep == null) return 1;
    if (r.dep.done_cycle < 0) return 0;
    return cycle >= r.dep.done_cycle + r.gap;
  endfunction

  function automatic bit req_done(vmw_req r);
    if (!r.accepted) return 0;
    if (r.desc == null) return 0;
    return r.desc.left == 0;
  endfunction

  // requests queued or being presented
  function automatic bit req_pending();
    if (req_cur != null) return 1;
    return req_q.size() != 0 || req_hi.size() != 0;
  endfunction

  function automatic bit pt_pending();
    if (pt_cur != null) return 1;
    return pt_q.size() != 0;
  endfunction

  function automatic void core_step();
    bit judge_reset;
    cycle++;
    model.tick(cycle);

    // resets
    if (!rst_core_n) begin
      core_age++;
      if (core_age == 1) core_assert_at = cycle;
      if (core_age == 4) begin
        core_acted = 1;
        model.core_reset();
        n_verdicts = 0;
        ready_vw_seq = -1;
        req_q.delete();
        req_hi.delete();
        req_cur = null;
      end
    end else begin
      if (core_age != 0) core_release_at = cycle;
      core_age = 0;
    end
    judge_reset = !rst_core_n && core_age >= 4;
    if (!rst_noc_n && !noc_low_seen) begin
      noc_low_seen = 1;
      model.noc_reset_begin();
    end else if (rst_noc_n && noc_low_seen) begin
      noc_low_seen = 0;
      model.noc_reset_end();
    end

    // pass-through, exactly two cycles late, in reset or not
    if (cycle > 3) begin
      if (pt_out_data !== pt_hist_data[(cycle - 2) % 4] ||
          pt_out_side !== pt_hist_side[(cycle - 2) % 4]) begin
        fail($sformatf("pass-through: out %h_%h, sent two cycles before %h_%h", pt_out_side,
                       pt_out_data, pt_hist_side[(cycle - 2) % 4], pt_hist_data[(cycle - 2) % 4]));
      end
      n_pt_checked++;
    end

    // responses
    case (rsp_mode)
      0:       rsp_ready = 1'b1;
      1:       rsp_ready = chance(rsp_pct);
      default: rsp_ready = 1'b0;
    endcase
    if (judge_reset) begin
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0)
        fail($sformatf("core reset: req_ready %b rsp_valid %b", req_ready, rsp_valid));
    end else if (core_acted) begin
      if ($isunknown({req_ready, rsp_valid})) fail("unknown value on req_ready or rsp_valid");
      if (rsp_valid === 1'b1) begin
        if (probe_edge >= 0 && probe_latency < 0) probe_latency = int'(cycle - probe_edge);
        if (model.open_count() == 0)
          fail($sformatf("rsp_valid with no request in flight: %s", rsp_text(rsp_data)));
        else if (rsp_ready) begin
          int      rsp_seq = -1;
          vmw_desc rsp_desc = model.by_tag[rsp_data[7:0]];
          if (rsp_desc != null) rsp_seq = rsp_desc.seq;
          if (trace_rsp) $display("[%0.3f ns] RSP %s", $realtime, rsp_text(rsp_data));
          if ($isunknown(rsp_data)) fail("unknown bits in rsp_data");
          model.respond(rsp_data);
          rsp_cycle[rsp_data[16:0]] = cycle;
          // the block returns every request ahead of a volume write before it
          // raises req_ready again; the margin covers the response FIFO
          if (rsp_seq >= 0) begin
            if (rsp_seq < ready_vw_seq && cycle > ready_vw_cycle + 40)
              fail($sformatf("req_ready high at cycle %0d while a volume write waited for %s",
                             ready_vw_cycle, rsp_text(rsp_data)));
          end
          n_taken++;
          if (count_window) n_hit_window++;
          last_progress = cycle;
        end
      end
    end

    // volume writes hold req_ready low while earlier requests are in flight
    if (rsp_mode != 0) begin
      ready_vw_seq = -1;
    end else if (core_acted && !judge_reset && req_ready === 1'b1) begin
      int blocked = model.vw_blocked_seq();
      if (blocked >= 0) begin
        ready_vw_seq = blocked;
        ready_vw_cycle = cycle;
      end
    end

    // requests
    if (req_cur == null) begin
      bit from_hi = 0;
      bit from_q = 0;
      if (req_hi.size() != 0) from_hi = req_eligible(req_hi[0]);
      if (req_q.size() != 0) from_q = req_eligible(req_q[0]);
      if (req_hold) begin
        // nothing new presented
      end else if (from_hi) begin
        req_cur = req_hi.pop_front();
      end else if (from_q) begin
        req_cur = req_q.pop_front();
      end
    end
    if (req_cur != null) begin
      req_valid = 1'b1;
      req_data = req_cur.data;
    end else begin
      req_valid = 1'b0;
      req_data = {rnd64(), rnd64()};
    end
    if (req_valid && !judge_reset && core_acted && req_ready === 1'b1) begin
      if (trace_rsp) $display("[%0.3f ns] REQ %h", $realtime, req_cur.data);
      model.accept(req_cur.data);
      req_cur.accepted = 1;
      req_cur.accept_cycle = cycle + 1;
      req_cur.desc = model.by_tag[req_cur.data[15:8]];
      if (req_cur.probe) begin
        probe_edge = cycle + 1;
        probe_latency = -1;
      end
      if (first_accept_after_reset < 0 && rst_core_n) first_accept_after_reset = cycle + 1;
      n_accepted++;
      last_progress = cycle;
      req_cur = null;
    end

    drive_pt();
    scan_in = rnd32();

    // watchdogs
    if (model.open_count() == 0) last_progress = cycle;
    if (cycle - last_progress > hang_limit) begin
      fail($sformatf("no response for %0d cycles with %0d pages in flight (AXI: %0d AR, %0d R, %0d AW, %0d B, %0d open)",
                     hang_limit, model.open_count(), u_mem.n_ar, u_mem.n_r, u_mem.n_aw, u_mem.n_b,
                     u_mem.busy()));
      stop_now = 1;
      foreach (model.open_pages[i]) begin
        vmw_page p = model.open_pages[i];
        $display("  open: tag %0d index %0d accepted at cycle %0d, %s", p.desc.tag, p.index,
                 p.accept_cycle, p.kind == K_READ || p.kind == K_WRITE ? model.page_text(p) :
                 rsp_text(p.word));
      end
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run longer than %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  // No handshake output is high at an edge at which its reset port is low
  always @(posedge clk_core) begin
    if (!finished && rst_core_n === 1'b0) begin
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0)
        fail($sformatf("core reset asserted at a clk_core edge: req_ready %b rsp_valid %b",
                       req_ready, rsp_valid));
    end
  end

  always @(posedge clk_noc) begin
    if (!finished && rst_noc_n === 1'b0) begin
      if ({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== 5'b0)
        fail($sformatf("map-memory reset asserted at a clk_noc edge: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
    end
  end

  always @(negedge clk_core) begin
    if (!finished) begin
      core_step();
      if (stop_now) finish_run();
      -> tick;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers for the tests
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic get_tag(output int t);
    t = model.alloc_tag();
    while (t < 0) begin
      @(tick);
      t = model.alloc_tag();
    end
  endtask

  function automatic vmw_req send(bit [127:0] d, vmw_pt_page dep = null, int gap = 8);
    vmw_req r = new();
    r.data = d;
    r.dep = dep;
    r.gap = gap;
    r.probe = 0;
    r.accepted = 0;
    req_q.push_back(r);
    return r;
  endfunction

  task automatic wait_done(vmw_req r, int limit = 20000);
    int n = 0;
    while (!req_done(r)) begin
      @(tick);
      n++;
      if (n > limit) begin
        fail($sformatf("request %h not answered after %0d cycles", r.data, limit));
        return;
      end
    end
  endtask

  task automatic send_wait(bit [127:0] d);
    vmw_req r = send(d);
    wait_done(r);
  endtask

  // no request left and nothing in flight, then a quiet spell with no response
  task automatic drain(int limit = 40000);
    int          n = 0;
    int unsigned ar0;
    int unsigned aw0;
    while (req_pending() || model.open_count() != 0) begin
      @(tick);
      n++;
      if (n > limit) begin
        fail($sformatf("drain: %0d requests queued, %0d pages in flight after %0d cycles",
                       req_q.size() + req_hi.size(), model.open_count(), limit));
        return;
      end
    end
    ar0 = u_mem.n_ar;
    aw0 = u_mem.n_aw;
    wait_cycles(150);
    if (u_mem.n_ar != ar0 || u_mem.n_aw != aw0)
      fail("AXI requests issued with no request in flight");
    if (rst_noc_n && u_mem.busy() != 0) fail("AXI transactions open with no request in flight");
  endtask

  task automatic pt_wait();
    while (pt_pending()) @(tick);
  endtask

  function automatic vmw_pt_page new_page(bit [7:0] tag, int index, bit zero, int gap_pct = 0);
    vmw_pt_page p = new();
    p.tag = tag;
    p.index = index;
    p.zero = zero;
    p.dense = chance(30);
    p.nz_beat = rnd(64);
    p.nz_bit = rnd(512);
    p.gap_pct = gap_pct;
    p.start_cycle = -1;
    p.done_cycle = -1;
    return p;
  endfunction

  // page data for a WRITE, sent ahead on the pass-through
  function automatic vmw_pt_page queue_pages(bit [7:0] tag, int first, int len, int zero_pct,
                                             int gap_pct = 0);
    vmw_pt_page p = null;
    for (int i = 0; i < len; i++) begin
      p = new_page(tag, first + i, chance(zero_pct), gap_pct);
      pt_q.push_back(p);
    end
    return p;
  endfunction

  function automatic vmw_pt_page queue_page_list(bit [7:0] tag, int first, bit zero[$],
                                                 int gap_pct = 0);
    vmw_pt_page p = null;
    foreach (zero[i]) begin
      p = new_page(tag, first + i, zero[i], gap_pct);
      pt_q.push_back(p);
    end
    return p;
  endfunction

  task automatic write_pages(bit [7:0] vol, bit [31:0] lba, int len, int zero_pct,
                             output vmw_req r, input int gap = 8, input int gap_pct = 0);
    int         t;
    vmw_pt_page last;
    get_tag(t);
    last = queue_pages(t, 0, len, zero_pct, gap_pct);
    r = send(req_page(OP_WRITE, t, vol, lba, len), last, gap);
  endtask

  task automatic write_wait(bit [7:0] vol, bit [31:0] lba, int len, int zero_pct,
                            output bit [7:0] tag);
    vmw_req r;
    write_pages(vol, lba, len, zero_pct, r);
    tag = r.data[15:8];
    wait_done(r);
  endtask

  task automatic read_pages(bit [7:0] vol, bit [31:0] lba, int len, output vmw_req r);
    int t;
    get_tag(t);
    r = send(req_page(OP_READ, t, vol, lba, len));
  endtask

  task automatic read_wait(bit [7:0] vol, bit [31:0] lba, int len, output bit [7:0] tag);
    vmw_req r;
    read_pages(vol, lba, len, r);
    tag = r.data[15:8];
    wait_done(r);
  endtask

  task automatic volume_write(bit [7:0] vol, bit valid, bit [31:0] size, bit [27:0] root);
    int t;
    get_tag(t);
    send_wait(req_volume_write(t, vol, valid, size, root));
  endtask

  task automatic volume_read(bit [7:0] vol);
    int t;
    get_tag(t);
    send_wait(req_cfg(OP_CFG_R, 2'd0, t, vol));
  endtask

  task automatic push_extent(bit [27:0] e);
    int t;
    get_tag(t);
    send_wait(req_push(t, e));
  endtask

  task automatic push_extents(int n);
    for (int i = 0; i < n; i++) begin
      bit [27:0] e = model.new_extent();
      if (chance(25)) model.soil_page(e);
      push_extent(e);
    end
  endtask

  task automatic read_counter(bit [7:0] n, output bit [31:0] value);
    int t;
    get_tag(t);
    send_wait(req_cfg(OP_CFG_R, 2'd2, t, n));
    value = model.rsp_log[{t[7:0], 9'd0}][95:64];
  endtask

  // response of one page, demanded exactly where the order allows only one outcome
  function automatic void expect_status(bit [7:0] tag, int index, bit [3:0] status,
                                        string what);
    bit [127:0] w;
    if (!model.rsp_log.exists({tag, 9'(index)})) begin
      fail($sformatf("%s: no response for tag %0d index %0d", what, tag, index));
      return;
    end
    w = model.rsp_log[{tag, 9'(index)}];
    if (w[20:17] != status)
      fail($sformatf("%s: %s, expected %s", what, rsp_text(w), status_name(status)));
  endfunction

  function automatic bit [63:0] payload_of(bit [7:0] tag, int index);
    if (!model.rsp_log.exists({tag, 9'(index)})) return 64'd0;
    return model.rsp_log[{tag, 9'(index)}][127:64];
  endfunction

  function automatic void expect_value(string what, longint seen, longint want);
    if (seen != want) fail($sformatf("%s: %0d, expected %0d", what, seen, want));
  endfunction

  // counters that the model knows exactly while nothing is in flight
  task automatic check_counters();
    bit [31:0] v;
    read_counter(3, v);
    read_counter(4, v);
    read_counter(2, v);
    read_counter(5, v);
    if (model.ring_uncertain) model.ring_resync(v);
    model.check_ring_order();
    model.check_leaves();
  endtask

  // volume with a root, its tree pages filled by the callers
  function automatic bit [27:0] new_root();
    return model.new_tree_pages(32);
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_ready(int limit = 4000);
    int n = 0;
    while (req_ready !== 1'b1) begin
      @(tick);
      n++;
      if (n > limit) begin
        fail("req_ready did not rise after reset");
        return;
      end
    end
  endtask

  // asserted and released at an offset into the own clock's cycle
  task automatic core_reset_pulse(int len, real offset_ns);
    @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b0;
    repeat (len) @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic noc_reset_pulse(int len, real offset_ns);
    @(posedge clk_noc);
    #(offset_ns);
    rst_noc_n = 1'b0;
    repeat (len) @(posedge clk_noc);
    #(offset_ns);
    rst_noc_n = 1'b1;
  endtask

  // both resets fall at power-up, ahead of the first clock edge
  task automatic initial_reset();
    #0.05;
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    fork
      begin
        repeat (100) @(posedge clk_core);
        #0.21;
        rst_core_n = 1'b1;
      end
      begin
        repeat (100) @(posedge clk_noc);
        #0.33;
        rst_noc_n = 1'b1;
      end
    join
    wait_ready();
    wait_cycles(4);
  endtask

  // after a core reset the map memory may still finish writes started before it
  task automatic settle_after_core_reset();
    int n = 0;
    while (u_mem.busy() != 0 && n < 4000) begin
      @(tick);
      n++;
    end
    wait_cycles(20);
    model.end_ghost();
  endtask

  // --------------------------------------------------------------------------
  // Shared trees
  // --------------------------------------------------------------------------

  bit [27:0] hot_root;
  bit [27:0] cold_root;
  bit [27:0] write_root;
  localparam bit [7:0]  HOT_VOL    = 8'd1;
  localparam bit [7:0]  COLD_VOL   = 8'd2;
  localparam bit [7:0]  WRITE_VOL  = 8'd3;
  localparam int        HOT_PAGES  = 2048;
  localparam bit [31:0] COLD_BASE  = 32'h0004_0000;

  // hot region: mapped, zero, unmapped and odd entries
  task automatic build_hot();
    hot_root = new_root();
    for (int l = 0; l < HOT_PAGES / 512; l++)
      model.fill_leaf(hot_root, HOT_VOL, l * 512, 50, 20, 10);
    volume_write(HOT_VOL, 1'b1, 32'h0010_0000, hot_root);
  endtask

  // cold region: one line read per walk, in many leaves
  task automatic build_cold(int lines);
    cold_root = new_root();
    for (int l = 0; l < (lines * 4 + 511) / 512; l++)
      model.fill_leaf(cold_root, COLD_VOL, COLD_BASE + l * 512, 60, 15, 5);
    volume_write(COLD_VOL, 1'b1, 32'h0100_0000, cold_root);
  endtask

  // write region: leaves of unmapped and zero entries, and missing leaves
  task automatic build_write(int leaves);
    write_root = new_root();
    for (int l = 0; l < leaves; l++) begin
      if (l % 3 != 2) model.fill_leaf(write_root, WRITE_VOL, l * 512, 5, 35, 0);
    end
    volume_write(WRITE_VOL, 1'b1, leaves * 512, write_root);
  endtask

  // --------------------------------------------------------------------------
  // Phase: hits
  // --------------------------------------------------------------------------

  task automatic phase_hits(int window);
    bit [31:0] hits0;
    bit [31:0] walks0;
    bit [31:0] hits1;
    bit [31:0] walks1;
    int        pages = 0;
    int        probes = 0;
    int        lat_max = 0;
    int unsigned taken0;
    longint    start;
    vmw_req    r;

    // first pass warms the cache
    for (int k = 0; k < HOT_PAGES / 256; k++) read_pages(HOT_VOL, k * 256, 256, r);
    drain();
    read_counter(0, hits0);
    read_counter(1, walks0);

    // latency of single hits with the block idle
    for (int k = 0; k < 4; k++) begin
      int t;
      get_tag(t);
      r = send(req_page(OP_READ, t, HOT_VOL, rnd(HOT_PAGES), 1));
      r.probe = 1;
      wait_done(r);
      wait_cycles(20);
      if (probe_latency < 0) fail("hit latency probe saw no response");
      if (probe_latency > lat_max) lat_max = probe_latency;
      if (probe_latency != 5)
        fail($sformatf("hit latency %0d cycles from the descriptor handshake, expected 5",
                       probe_latency));
      probe_edge = -1;
      probes++;
    end

    // long stream of hits
    taken0 = n_taken;
    for (int k = 0; k < (window + 1200) / 256; k++) begin
      int t;
      get_tag(t);
      void'(send(req_page(OP_READ, t, HOT_VOL, (k % (HOT_PAGES / 256)) * 256, 256)));
      pages += 256;
    end
    while (n_taken == taken0) @(tick);
    wait_cycles(64);
    n_hit_window = 0;
    count_window = 1;
    start = cycle;
    wait_cycles(window);
    count_window = 0;
    drain();
    fig_hit_kcycle = int'((longint'(n_hit_window) * 1000) / window);
    fig_hit_latency = lat_max;

    read_counter(0, hits1);
    read_counter(1, walks1);
    expect_value("hits counted over the warm passes", hits1 - hits0, pages + probes);
    expect_value("walks started over the warm passes", walks1 - walks0, 0);
    if (fig_hit_kcycle < 999)
      fail($sformatf("hit throughput %0d per 1000 cycles, below 999", fig_hit_kcycle));
    $display("NOTE hits: %0d responses in a window of %0d cycles from cycle %0d",
             n_hit_window, window, start);
  endtask

  // --------------------------------------------------------------------------
  // Phase: misses
  // --------------------------------------------------------------------------

  task automatic phase_misses(int lines);
    bit [31:0]   walks0;
    bit [31:0]   walks1;
    int unsigned ar0;
    int unsigned r0;
    real         ns0;
    longint      t_first = -1;
    longint      w_start;
    longint      w_end;
    int unsigned rsp_start;
    int unsigned rsp_end;
    int unsigned rbeat_start;
    int unsigned rbeat_end;
    int unsigned offer_start;
    int unsigned offer_end;
    int unsigned refuse_start;
    int unsigned refuse_end;
    longint      noc_start;
    longint      noc_end;
    int unsigned taken0;
    real         mean_rt;
    real         rate;

    read_counter(1, walks0);
    ar0 = u_mem.n_ar;
    r0 = u_mem.n_r;
    ns0 = u_mem.read_ns_sum;
    taken0 = n_taken;
    w_start = -1;
    w_end = -1;
    fork
      begin
        for (int k = 0; k < lines; k++) begin
          int t;
          get_tag(t);
          void'(send(req_page(OP_READ, t, COLD_VOL, COLD_BASE + k * 4 + rnd(4), 1)));
        end
      end
      begin
        // steady state: from the response that ends the first quarter of the
        // run (after the first round trip) to the last response
        while (n_taken - taken0 < lines / 4) @(tick);
        w_start = cycle;
        rsp_start = n_taken;
        rbeat_start = u_mem.n_r;
        offer_start = u_mem.n_r_offered;
        refuse_start = u_mem.n_r_refused;
        noc_start = u_mem.cycles;
        while (n_taken - taken0 < lines) @(tick);
        w_end = cycle;
        rsp_end = n_taken;
        rbeat_end = u_mem.n_r;
        offer_end = u_mem.n_r_offered;
        refuse_end = u_mem.n_r_refused;
        noc_end = u_mem.cycles;
      end
    join
    drain();
    read_counter(1, walks1);
    expect_value("walks started for distinct lines", walks1 - walks0, lines);
    expect_value("reads issued for distinct lines", u_mem.n_ar - ar0, 3 * lines);
    mean_rt = (u_mem.read_ns_sum - ns0) / core_period / real'(lines);
    rate = real'(rsp_end - rsp_start) / real'(w_end - w_start);
    fig_miss_pct = int'($floor(100.0 * rate * mean_rt / real'(contexts)));
    $display("NOTE misses: %0d walks in %0d cycles, mean walk round trip %0.1f cycles, %0d contexts",
             rsp_end - rsp_start, w_end - w_start, mean_rt, contexts);
    $display("NOTE R channel busy %0.3f beats per clk_noc cycle, rready low in %0d of %0d offers",
             real'(rbeat_end - rbeat_start) / real'(noc_end - noc_start), refuse_end - refuse_start,
             offer_end - offer_start);
    if (fig_miss_pct < 85)
      fail($sformatf("walk rate %0d%% of contexts over round trip, below 85", fig_miss_pct));
  endtask

  // --------------------------------------------------------------------------
  // Phase: mixed traffic
  // --------------------------------------------------------------------------

  int unsigned mix_counts[8];

  // pages with data ahead of their descriptors, and their runs, within the verdict store
  function automatic bit verdict_room(int len);
    int pages = model.vq.size() + pt_q.size() + len;
    int runs = 0;
    if (pt_cur != null) pages++;
    foreach (model.open_pages[i]) if (model.open_pages[i].kind == K_WRITE) pages++;
    foreach (req_q[i]) if (req_q[i].data[1:0] == OP_WRITE) runs++;
    foreach (model.by_tag[i]) begin
      if (model.by_tag[i] != null) begin
        if (model.by_tag[i].op == OP_WRITE) runs++;
      end
    end
    return pages <= 448 && runs <= 24;
  endfunction

  task automatic phase_mixed(int length, int write_leaves, bit errors_on);
    longint    stop = cycle + length;
    longint    next_quiet = cycle + 2500;
    vmw_req    followed[$];
    vmw_req    r;
    for (int i = 0; i < 8; i++) mix_counts[i] = 0;
    while (cycle < stop) begin
      // read after a write's response returns the new entry
      for (int i = followed.size() - 1; i >= 0; i--) begin
        if (req_done(followed[i])) begin
          int t = model.alloc_tag();
          if (t >= 0) begin
            vmw_req f = new();
            f.data = req_page(OP_READ, t, WRITE_VOL, followed[i].data[55:24], followed[i].data[64:56]);
            f.dep = null;
            req_hi.push_back(f);
            mix_counts[7]++;
          end
          followed.delete(i);
        end
      end

      if (cycle >= next_quiet) begin
        // quiet point: exact counters and a refill of the free ring
        drain();
        check_counters();
        if (model.ring_level() < 96) push_extents(48);
        next_quiet = cycle + 2500;
      end else if (req_q.size() < 3 && model.free_tags() > 8) begin
        int a = rnd(100);
        int t;
        if (a < 38) begin
          int len = 1 + rnd(16);
          read_pages(HOT_VOL, rnd(HOT_PAGES - len), len, r);
          mix_counts[0]++;
        end else if (a < 50) begin
          read_pages(COLD_VOL, COLD_BASE + rnd(2048), 1 + rnd(4), r);
          mix_counts[1]++;
        end else if (a < 75) begin
          int len = 1 + rnd(4);
          if (verdict_room(len) && pt_q.size() < 6) begin
            write_pages(WRITE_VOL, rnd(write_leaves * 512 - len), len, 40, r, 8 + rnd(12),
                        chance(20) ? 10 : 0);
            if (chance(40)) followed.push_back(r);
            mix_counts[2]++;
          end
        end else if (a < 85) begin
          read_pages(WRITE_VOL, rnd(write_leaves * 512 - 4), 1 + rnd(4), r);
          mix_counts[3]++;
        end else if (a < 90) begin
          get_tag(t);
          case (rnd(4))
            0: void'(send(req_page(OP_READ, t, HOT_VOL, rnd(100), 0)));
            1: void'(send(req_page(OP_READ, t, HOT_VOL, rnd(100), 257 + rnd(255))));
            2: void'(send(req_page(OP_READ, t, HOT_VOL, 32'h000f_fff0 + rnd(8), 16)));
            default: void'(send(req_page(OP_READ, t, 8'd200 + rnd(50), rnd(100), 1)));
          endcase
          mix_counts[4]++;
        end else if (a < 96) begin
          get_tag(t);
          void'(send(req_cfg(OP_CFG_R, 2'd0, t, rnd(4))));
          mix_counts[5]++;
        end else if (a < 98) begin
          get_tag(t);
          case (rnd(3))
            0: void'(send(req_volume_write(t, HOT_VOL, 1'b1, 32'h0010_0000, hot_root)));
            1: void'(send(req_volume_write(t, COLD_VOL, 1'b1, 32'h0100_0000, cold_root)));
            default: void'(send(req_volume_write(t, WRITE_VOL, 1'b1, write_leaves * 512, write_root)));
          endcase
          mix_counts[6]++;
        end else if (errors_on && chance(30)) begin
          // an error response on a random leaf beat for a while
          bit [39:0] ea = path_beat(cold_root, COLD_BASE + rnd(2048), rnd(3));
          u_mem.dram.rd_err[ea[39:5]] = 2'b10;
        end
        if (errors_on && chance(2)) u_mem.dram.rd_err.delete();
      end
      @(tick);
    end
    u_mem.dram.rd_err.delete();
    drain();
    check_counters();
    $display("NOTE mixed: hot %0d cold %0d writes %0d write-region reads %0d errors %0d volume reads %0d volume writes %0d follow-up reads %0d",
             mix_counts[0], mix_counts[1], mix_counts[2], mix_counts[3], mix_counts[4],
             mix_counts[5], mix_counts[6], mix_counts[7]);
  endtask

  // --------------------------------------------------------------------------
  // Test: range checks, lengths, targets and counters
  // --------------------------------------------------------------------------

  task automatic test_range();
    bit [27:0] r5 = new_root();
    bit [27:0] r6 = new_root();
    bit [31:0] v;
    bit [7:0]  t;
    int        tg;
    vmw_req    r;

    noise = 1;
    model.fill_leaf(r5, 8'd5, 0, 50, 20, 15);
    model.fill_leaf(r5, 8'd5, 3584, 50, 20, 15);
    model.fill_leaf(r6, 8'd6, 0, 50, 20, 15);
    model.fill_leaf(r6, 8'd6, 32'hffff_fe00, 50, 20, 15);
    model.fill_leaf(r6, 8'd6, 32'h8000_0000, 50, 20, 15);
    void'(model.ensure_dir(r6, 8'd6, 32'h0008_0000));

    // counters start at zero after reset
    for (int n = 0; n < 6; n++) begin
      read_counter(n, v);
      expect_value($sformatf("counter %0d after reset", n), v, 0);
    end

    volume_write(8'd5, 1'b1, 32'd4096, r5);
    volume_write(8'd6, 1'b1, 32'hffff_ffff, r6);
    volume_read(8'd5);
    volume_read(8'd6);
    volume_read(8'd7);

    // range edges
    read_wait(8'd5, 4092, 4, t);
    read_wait(8'd5, 4093, 4, t);
    expect_status(t, 3, ST_RANGE, "lba + length one past the size");
    read_wait(8'd5, 4096, 1, t);
    read_wait(8'd5, 32'hffff_ffff, 1, t);
    read_wait(8'd6, 32'hffff_ffff, 1, t);
    expect_status(t, 0, ST_RANGE, "sum of 2^32");
    read_wait(8'd6, 32'hffff_ff00, 256, t);
    expect_status(t, 255, ST_RANGE, "sum of 2^32 with 256 pages");
    read_wait(8'd6, 32'hffff_feff, 256, t);
    if (model.rsp_log[{t, 9'd0}][20:17] == ST_RANGE) fail("sum of 2^32 - 1 failed the range check");
    read_wait(8'd6, 32'h8000_0100, 200, t);
    read_wait(8'd7, 0, 1, t);
    expect_status(t, 0, ST_RANGE, "volume never written");

    // lengths
    read_wait(8'd5, 0, 0, t);
    read_wait(8'd5, 0, 1, t);
    read_wait(8'd5, 3584, 256, t);
    read_wait(8'd5, 0, 257, t);
    read_wait(8'd5, 0, 511, t);
    read_wait(8'd5, 3840, 256, t);
    push_extents(16);

    // walks that find no directory or no leaf, each right after a walk whose
    // leaf line is mapped in every lane, so that no stale entry may show
    for (int i = 0; i < 16; i++)
      model.set_entry(r6, 8'd6, 32'h0000_0060 + i, {34'd0, 28'h0ab_c000 + 28'(i), 2'b01});
    for (int k = 0; k < 2; k++) begin
      int tags[$];
      read_wait(8'd6, 32'h0000_0060 + 4 * k, 1, t);
      for (int i = 0; i < 32; i++) begin
        read_pages(8'd6, 32'h0000_0200 + 128 * k + 4 * i + i % 4, 1, r);
        tags.push_back(r.data[15:8]);
      end
      drain();
      foreach (tags[i]) begin
        expect_status(tags[i], 0, ST_UNMAPPED, "directory entry not valid after a mapped line");
        expect_value("payload of a page without a leaf", payload_of(tags[i], 0), 0);
      end
    end
    read_wait(8'd6, 32'h0004_0000, 3, t);
    expect_status(t, 0, ST_NODIR, "root entry not valid");
    read_wait(8'd6, 32'h0000_0200, 2, t);
    expect_status(t, 1, ST_UNMAPPED, "directory entry not valid");
    read_wait(8'd6, 32'h0008_0000, 2, t);
    expect_status(t, 0, ST_UNMAPPED, "empty directory page");

    // targets without an effect
    for (int k = 0; k < 4; k++) begin
      get_tag(tg);
      send_wait(req_cfg(k < 2 ? OP_CFG_W : OP_CFG_R, k < 2 ? 2'(k + 2) : 2'(2 * k - 3), tg, 8'd5));
      expect_status(tg, 0, ST_LENGTH, "unknown configuration target");
    end

    // a volume made invalid, then restored
    volume_write(8'd5, 1'b0, 32'd4096, r5);
    read_wait(8'd5, 0, 2, t);
    expect_status(t, 1, ST_RANGE, "volume not valid");
    volume_write(8'd5, 1'b1, 32'd4096, r5);
    volume_read(8'd5);

    // a write that ends in RANGE_ERROR consumes its verdicts, a length error does not
    begin
      vmw_pt_page last;
      int t2;
      get_tag(t2);
      last = queue_pages(t2, 0, 2, 50);
      r = send(req_page(OP_WRITE, t2, 8'd5, 4095, 2), last);
      wait_done(r);
      expect_status(t2, 1, ST_RANGE, "write past the size");
      model.tag_used[t2] = 1;
      send_wait(req_page(OP_WRITE, t2, 8'd5, 100, 2));
      expect_status(t2, 0, ST_ORDER, "verdicts consumed by a RANGE_ERROR write");
      get_tag(t2);
      last = queue_pages(t2, 0, 1, 100);
      r = send(req_page(OP_WRITE, t2, 8'd5, 100, 0), last);
      wait_done(r);
      model.tag_used[t2] = 1;
      send_wait(req_page(OP_WRITE, t2, 8'd5, 4000 + rnd(90), 1));
      if (model.rsp_log[{t2[7:0], 9'd0}][20:17] == ST_ORDER)
        fail("a LENGTH_ERROR write consumed a verdict");
    end

    // writes that find mapped and zero pages, or no directory
    for (int k = 0; k < 6; k++) write_wait(8'd5, 3584 + rnd(500), 1 + rnd(3), 50, t);
    write_wait(8'd6, 32'h0004_0000, 1, 0, t);
    expect_status(t, 0, ST_NODIR, "write under a root entry that is not valid");

    // hit and walk counters over single pages, one at a time
    begin
      bit [31:0] h0;
      bit [31:0] w0;
      bit [31:0] h1;
      bit [31:0] w1;
      read_counter(0, h0);
      read_counter(1, w0);
      read_wait(8'd6, 32'h8000_0040, 1, t);
      read_wait(8'd6, 32'h8000_0041, 1, t);
      read_wait(8'd6, 32'h8000_0040, 1, t);
      read_wait(8'd6, 32'h8000_0044, 1, t);
      read_counter(0, h1);
      read_counter(1, w1);
      expect_value("hits over four single reads", h1 - h0, 2);
      expect_value("walks over four single reads", w1 - w0, 2);
    end
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: pass-through and verdict order
  // --------------------------------------------------------------------------

  task automatic test_order();
    bit [27:0]  r8 = new_root();
    vmw_pt_page last;
    vmw_req     ra;
    vmw_req     rb;
    int         ta;
    int         tb;
    bit [7:0]   t;

    // every pass-through bit alone
    pt_walk = 0;
    wait_cycles(580);
    pt_walk = -1;
    pt_idle_random = 0;
    wait_cycles(10);
    pt_idle_random = 1;

    for (int l = 0; l < 4; l++) model.fill_leaf(r8, 8'd8, l * 512, 0, 100, 0);
    for (int l = 4; l < 6; l++) model.fill_leaf(r8, 8'd8, l * 512, 0, 0, 0);
    volume_write(8'd8, 1'b1, 32'd8192, r8);
    push_extents(96);

    // stale verdicts are discarded
    get_tag(ta);
    void'(queue_pages(ta, 0, 2, 50));
    get_tag(tb);
    last = queue_pages(tb, 0, 1, 0);
    rb = send(req_page(OP_WRITE, tb, 8'd8, 2048, 1), last);
    wait_done(rb);
    expect_status(tb, 0, ST_OK, "write after discarded verdicts");
    model.tag_used[ta] = 0;

    // missing verdicts
    get_tag(ta);
    send_wait(req_page(OP_WRITE, ta, 8'd8, 2050, 2));
    expect_status(ta, 0, ST_ORDER, "write with no data");
    expect_status(ta, 1, ST_ORDER, "write with no data");
    get_tag(ta);
    last = queue_pages(ta, 0, 1, 0);
    ra = send(req_page(OP_WRITE, ta, 8'd8, 2052, 2), last);
    wait_done(ra);
    expect_status(ta, 0, ST_OK, "page with data");
    expect_status(ta, 1, ST_ORDER, "page without data");

    // data exactly eight cycles ahead, with idle beats inside pages
    for (int k = 0; k < 6; k++) begin
      get_tag(ta);
      last = queue_pages(ta, 0, 2, 50, 15);
      ra = send(req_page(OP_WRITE, ta, 8'd8, 2060 + 2 * k, 2), last, 8);
      wait_done(ra);
    end

    // 32 descriptors with their data ahead
    begin
      vmw_pt_page lasts[$];
      vmw_req     rs[$];
      int         tags[$];
      for (int k = 0; k < 32; k++) begin
        get_tag(ta);
        tags.push_back(ta);
        lasts.push_back(queue_pages(ta, 0, 1, 50));
      end
      pt_wait();
      wait_cycles(8);
      foreach (tags[k]) rs.push_back(send(req_page(OP_WRITE, tags[k], 8'd8, 100 + 3 * k, 1)));
      drain();
      foreach (tags[k]) if (model.rsp_log[{tags[k][7:0], 9'd0}][20:17] == ST_ORDER)
        fail($sformatf("verdict %0d of 32 descriptors ahead lost", k));
    end

    // 512 pages ahead in two descriptors, zero pages on ZERO entries except the
    // last page of every 32 in the verdict store, so that a verdict bit written
    // with its neighbours shows
    get_tag(ta);
    get_tag(tb);
    begin
      bit za[$];
      bit zb[$];
      for (int i = 0; i < 256; i++) begin
        za.push_back((n_verdicts + i) % 32 != 31);
        zb.push_back((n_verdicts + 256 + i) % 32 != 31);
      end
      void'(queue_page_list(ta, 0, za, 3));
      last = queue_page_list(tb, 0, zb);
    end
    pt_wait();
    ra = send(req_page(OP_WRITE, ta, 8'd8, 512, 256), last, 8);
    rb = send(req_page(OP_WRITE, tb, 8'd8, 1024, 256), last, 8);
    wait_done(ra, 40000);
    wait_done(rb, 40000);
    for (int i = 0; i < 256; i++) begin
      if (model.rsp_log[{ta[7:0], 9'(i)}][20:17] == ST_ORDER ||
          model.rsp_log[{tb[7:0], 9'(i)}][20:17] == ST_ORDER) begin
        fail($sformatf("verdict lost with 512 pages ahead (page %0d)", i));
        break;
      end
    end
    drain();

    // A WRITE with no verdict in the store waits behind 32 runs, one in each
    // entry of the run FIFO, of a WRITE whose tag differs from its own in one
    // bit; the even pages of that WRITE each open a run. The first returns
    // ORDER_ERROR and discards none of them, for each of the eight bits.
    for (int b = 0; b < 8; b++) begin
      int ty = -1;
      int tx;
      if (model.vq.size() != 0) fail("verdicts left in the store ahead of the one-bit tag case");
      for (int t = 0; t < 256; t++) begin
        if (!model.tag_used[t] && !model.tag_used[t ^ (1 << b)]) begin
          ty = t;
          break;
        end
      end
      if (ty < 0) begin
        fail($sformatf("no free pair of tags one bit %0d apart", b));
        break;
      end
      tx = ty ^ (1 << b);
      model.tag_used[ty] = 1;
      model.tag_used[tx] = 1;
      for (int i = 0; i < 32; i++) pt_q.push_back(new_page(ty, 2 * i, chance(50)));
      pt_wait();
      wait_cycles(12);
      ra = send(req_page(OP_WRITE, tx, 8'd8, 1536 + b, 1));
      rb = send(req_page(OP_WRITE, ty, 8'd8, 64 * b, 63));
      wait_done(ra);
      wait_done(rb);
      expect_status(tx, 0, ST_ORDER, "write without data ahead of 32 runs of another tag");
      for (int i = 0; i < 63; i += 2) begin
        if (model.rsp_log.exists({ty[7:0], 9'(i)}) && model.rsp_log[{ty[7:0], 9'(i)}][20:17] == ST_ORDER) begin
          fail($sformatf("verdict of tag %0d page %0d discarded by a write of tag %0d without data", ty, i, tx));
          break;
        end
      end
    end
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: allocation, leaf creation and the free ring
  // --------------------------------------------------------------------------

  // pages under directory entries that are never linked: each read walks two
  // levels and is never cached
  function automatic bit [31:0] busy_lba(int n);
    return 32'd51200 + 32'(4 * (n % 3000) + n % 4);
  endfunction

  task automatic test_alloc();
    bit [27:0] r9 = new_root();
    int        cold_line = 0;
    int        busy_line = 0;
    bit [31:0] a0;
    bit [31:0] a1;
    bit [31:0] v;
    bit [31:0] w0;
    bit [31:0] w1;
    bit [7:0]  t;
    int        n;
    int        aw0;
    vmw_req    ra;
    vmw_req    rb;
    vmw_req    rs[$];

    model.fill_leaf(r9, 8'd9, 0, 0, 0, 0);
    model.fill_leaf(r9, 8'd9, 512, 0, 40, 0);
    model.fill_leaf(r9, 8'd9, 4096, 40, 20, 10);
    for (int l = 40; l < 44; l++) model.fill_leaf(r9, 8'd9, l * 512, 50, 20, 10);
    void'(model.ensure_dir(r9, 8'd9, 8192));
    volume_write(8'd9, 1'b1, 32'h0001_0000, r9);

    // the ring is empty after reset
    write_wait(8'd9, 7, 1, 0, t);
    expect_status(t, 0, ST_NOSPACE, "first write with the free ring empty");
    write_wait(8'd9, 8, 1, 100, t);
    expect_status(t, 0, ST_ZERO, "zero page with the free ring empty");

    // two reads of one line share one leaf read
    begin
      bit [39:0] leafbeat;
      read_counter(1, w0);
      leafbeat = leaf_addr(model.dram.rd(dir_addr(model.dram.rd(root_addr(r9, 4096)) >> 2, 4096)) >> 2, 4100);
      read_pages(8'd9, 4100, 1, ra);
      read_pages(8'd9, 4102, 1, rb);
      drain();
      read_counter(1, w1);
      expect_value("walks for two reads of one line", w1 - w0, 1);
      expect_value("leaf reads for two reads of one line",
                   u_mem.ar_count.exists(leafbeat[39:5]) ? u_mem.ar_count[leafbeat[39:5]] : 0, 1);
      read_pages(8'd9, 4200, 1, ra);
      read_pages(8'd9, 4200, 1, rb);
      drain();
    end

    // fill the ring until it refuses
    n = 0;
    v = 0;
    while (model.ring_cap < 0 && n < 300) begin
      bit [27:0] e = model.new_extent();
      if (chance(30)) model.soil_page(e);
      push_extent(e);
      n++;
    end
    if (model.ring_cap < 0) fail("free ring never refused a push");
    read_counter(5, v);
    push_extents(2);

    // two first writes of one page take one extent
    read_counter(2, a0);
    begin
      int t1;
      int t2;
      vmw_pt_page l1;
      vmw_pt_page l2;
      get_tag(t1);
      l1 = queue_pages(t1, 0, 1, 0);
      get_tag(t2);
      l2 = queue_pages(t2, 0, 1, 0);
      ra = send(req_page(OP_WRITE, t1, 8'd9, 20, 1), l2);
      rb = send(req_page(OP_WRITE, t2, 8'd9, 20, 1), l2);
      drain();
      read_counter(2, a1);
      expect_value("extents for two first writes of one page", a1 - a0, 1);
      if (payload_of(t1, 0) != payload_of(t2, 0))
        fail("two first writes of one page returned different entries");
    end

    // four first writes of one line, back to back
    begin
      vmw_pt_page l;
      int ts[4];
      for (int k = 0; k < 4; k++) begin
        get_tag(ts[k]);
        l = queue_pages(ts[k], 0, 1, 0);
      end
      for (int k = 0; k < 4; k++) void'(send(req_page(OP_WRITE, ts[k], 8'd9, 32 + k, 1), l));
      drain();
      read_counter(2, a0);
      expect_value("extents for four first writes of one line", a0 - a1, 4);
    end

    // two and 256 first writes into missing leaves: one extent for each leaf
    aw0 = u_mem.n_aw;
    write_pages(8'd9, 8192 + 5, 1, 0, ra);
    write_pages(8'd9, 8192 + 77, 1, 0, rb);
    drain();
    read_counter(2, a1);
    expect_value("extents for two first writes into a missing leaf", a1 - a0, 3);
    expect_value("AXI writes for two first writes into a missing leaf", u_mem.n_aw - aw0, 4);
    write_pages(8'd9, 8704, 256, 50, ra);
    drain();
    read_counter(2, a0);
    read_counter(4, v);
    begin
      int nz = 0;
      for (int i = 0; i < 256; i++) if (payload_of(ra.data[15:8], i)[1:0] == 2'd1) nz++;
      expect_value("extents for 256 first writes into a missing leaf", a0 - a1, nz + 1);
    end

    // 32 leaves created at once, one in each directory line, so that every
    // context creates one
    begin
      bit [27:0]  r16 = new_root();
      vmw_pt_page pages[$];
      int         tags[$];
      void'(model.ensure_dir(r16, 8'd16, 0));
      volume_write(8'd16, 1'b1, 32'h0001_0000, r16);
      push_extents(64);
      read_counter(2, a0);
      for (int k = 0; k < 32; k++) begin
        int tw;
        get_tag(tw);
        tags.push_back(tw);
        pages.push_back(queue_pages(tw, 0, 1, 0));
      end
      pt_wait();
      foreach (tags[k])
        void'(send(req_page(OP_WRITE, tags[k], 8'd16, 2048 * k + 3 * k, 1), pages[k]));
      drain();
      foreach (tags[k]) expect_status(tags[k], 0, ST_OK, "write into one of 32 missing leaves");
      read_counter(2, a1);
      expect_value("extents for 32 writes into missing leaves", a1 - a0, 64);
      read_wait(8'd16, 2048 * 5 + 15, 1, t);
      expect_status(t, 0, ST_OK, "read of a page written into a new leaf");
    end

    // writes that find their line cached allocate without a walk; walks
    // without a leaf between them fill the context table
    for (int k = 0; k < 32; k++) read_pages(8'd9, 256 + 4 * k, 1, ra);
    drain();
    for (int pass = 0; pass < 2; pass++) begin
      vmw_pt_page pages[$];
      int         tags[$];
      read_counter(1, w0);
      for (int k = 0; k < 16; k++) begin
        int tw;
        get_tag(tw);
        tags.push_back(tw);
        pages.push_back(queue_pages(tw, 0, 1, pass == 0 ? 0 : 100));
      end
      pt_wait();
      for (int k = 0; k < 16; k++) begin
        if (pass == 1) read_pages(8'd9, busy_lba(busy_line++), 1, ra);
        void'(send(req_page(OP_WRITE, tags[k], 8'd9, 257 + pass + 8 * k, 1), pages[k]));
        if (pass == 0) read_pages(8'd9, busy_lba(busy_line++), 1, ra);
      end
      drain();
      foreach (tags[k])
        expect_status(tags[k], 0, pass == 0 ? ST_OK : ST_ZERO, "first write on a cached line");
      read_counter(1, w1);
      expect_value("walks for 16 walks and 16 writes on cached lines", w1 - w0, 16);
    end

    // first writes that end under a burst of fills, with the context table
    // partly taken, each followed at once by a read of its page
    for (int k = 0; k < 8; k++) begin
      vmw_req rw;
      vmw_req rr;
      for (int j = 0; j < 7; j++) read_pages(8'd9, 20480 + 4 * cold_line++, 1, ra);
      write_pages(8'd9, 200 + 4 * k + rnd(4), 1, 0, rw);
      while (!rw.accepted) @(tick);
      wait_cycles(100 + 16 * k);
      for (int j = 0; j < 24; j++) read_pages(8'd9, 20480 + 4 * cold_line++, 1, ra);
      wait_done(rw);
      rr = new();
      rr.data = req_page(OP_READ, model.alloc_tag(), 8'd9, rw.data[55:24], 1);
      req_hi.push_back(rr);
      drain();
    end

    // two first writes into one missing leaf, the second arriving while the
    // first creates it, with most contexts taken
    for (int k = 0; k < 3; k++) begin
      bit [31:0]  leaf_lba = (9 + k) * 512;
      int         t1;
      int         t2;
      vmw_pt_page p1;
      vmw_pt_page p2;
      vmw_req     r1;
      vmw_req     r2;
      read_counter(2, a0);
      get_tag(t1);
      p1 = queue_pages(t1, 0, 1, 0);
      get_tag(t2);
      p2 = queue_pages(t2, 0, 1, 0);
      pt_wait();
      for (int j = 0; j < 5 + 8 * k; j++) read_pages(8'd9, busy_lba(busy_line++), 1, ra);
      r1 = send(req_page(OP_WRITE, t1, 8'd9, leaf_lba + 5, 1), p1);
      while (!r1.accepted) @(tick);
      wait_cycles(160);
      read_pages(8'd9, busy_lba(busy_line++), 1, ra);
      r2 = send(req_page(OP_WRITE, t2, 8'd9, leaf_lba + 77, 1), p2);
      drain();
      expect_status(r1.data[15:8], 0, ST_OK, "first write into a missing leaf");
      expect_status(r2.data[15:8], 0, ST_OK, "second write into a missing leaf");
      read_counter(2, a1);
      expect_value("extents for two writes into a missing leaf", a1 - a0, 3);
    end

    // zero pages: unmapped becomes ZERO, ZERO stays, non-zero data on ZERO allocates
    write_wait(8'd9, 40, 1, 100, t);
    expect_status(t, 0, ST_ZERO, "zero page on an unmapped entry");
    write_wait(8'd9, 40, 1, 100, t);
    expect_status(t, 0, ST_ZERO, "zero page on a ZERO entry");
    write_wait(8'd9, 40, 1, 0, t);
    expect_status(t, 0, ST_OK, "data page on a ZERO entry");
    write_wait(8'd9, 40, 1, 100, t);
    expect_status(t, 0, ST_OK, "zero page on a mapped entry");

    // a read accepted after a write's response sees the new entry, with fills queued
    for (int k = 0; k < 24; k++) begin
      vmw_req rw;
      int     p = 520 + 4 * k;
      read_wait(8'd9, p, 4, t);
      for (int j = 0; j < 6; j++) read_pages(8'd9, 4096 + (64 * k + 8 * j) % 512, 2, ra);
      write_pages(8'd9, p + 1 + rnd(3), 1, 0, rw);
      for (int j = 0; j < 6; j++) read_pages(8'd9, 4096 + (64 * k + 8 * j + 4) % 512, 2, ra);
      wait_done(rw);
      ra = new();
      ra.data = req_page(OP_READ, model.alloc_tag(), 8'd9, rw.data[55:24], 1);
      req_hi.push_back(ra);
    end
    drain();
    check_counters();

    // A restart that meets misses of another directory line goes on at once.
    // The two lines differ only in LBA bit 22, and the slave holds the root
    // reads of the other line until the restarted write has returned.
    begin
      bit [27:0]  r17 = new_root();
      bit [31:0]  page = 32'h0000_1a05;
      bit [31:0]  other = {page[31:11] ^ 21'h000800, 11'd0};
      bit [39:0]  held_beat = root_addr(r17, other);
      int         t1;
      int         t2;
      int         t3;
      int         b0;
      int         waited;
      vmw_pt_page p1;
      vmw_pt_page p2;
      vmw_req     r1;
      vmw_req     r2;
      vmw_req     rd;
      model.fill_leaf(r17, 8'd17, {page[31:9], 9'd0}, 0, 0, 0);
      model.fill_leaf(r17, 8'd17, other, 50, 20, 10);
      volume_write(8'd17, 1'b1, 32'h0080_0000, r17);
      get_tag(t1);
      p1 = queue_pages(t1, 0, 1, 0);
      get_tag(t2);
      p2 = queue_pages(t2, 0, 1, 0);
      get_tag(t3);
      pt_wait();
      b0 = u_mem.n_b;
      u_mem.held[held_beat[39:5]] = 1;
      r1 = send(req_page(OP_WRITE, t1, 8'd17, page, 1), p2);
      r2 = send(req_page(OP_WRITE, t2, 8'd17, page, 1), p2);

      // the misses of the other line start with the write response of the first
      while (u_mem.n_b == b0) @(tick);
      rd = new();
      rd.data = req_page(OP_READ, t3, 8'd17, other, 256);
      req_hi.push_back(rd);
      waited = 0;
      while (!req_done(r2) && waited < 3000) begin
        @(tick);
        waited++;
      end
      if (!req_done(r2)) fail("restarted write waited for the held walks of another directory line");
      u_mem.held.delete();
      drain();
      expect_status(t1, 0, ST_OK, "first write before the held walks");
      expect_status(t2, 0, ST_OK, "restarted write beside the held walks");
      if (payload_of(t1, 0) != payload_of(t2, 0))
        fail("two first writes of one page returned different entries");
    end

    // empty the ring
    while (model.ring_level() > 0) begin
      write_pages(8'd9, 1024 + rnd(3000), 1, 0, ra);
      while (req_q.size() > 1) @(tick);
      if (model.ring_level() < 8 || !verdict_room(1)) drain();
    end
    drain();
    read_counter(5, v);
    expect_value("free extents after the ring ran out", v, 0);
    write_wait(8'd9, 600, 1, 0, t);
    expect_status(t, 0, ST_NOSPACE, "write with the free ring empty");

    // new leaf with one extent left: the leaf stays linked, the page has no space
    push_extents(1);
    write_wait(8'd9, 12288 + 9, 1, 0, t);
    expect_status(t, 0, ST_NOSPACE, "new leaf took the last extent");
    if (!model.leaf_exists(r9, 12288)) fail("new leaf not linked after it took the last extent");
    write_wait(8'd9, 12288 + 10, 1, 100, t);
    expect_status(t, 0, ST_ZERO, "zero page in the new leaf with the ring empty");
    push_extents(2);
    write_wait(8'd9, 12288 + 9, 1, 0, t);
    expect_status(t, 0, ST_OK, "write into the new leaf after a push");
    push_extents(1);
    write_wait(8'd9, 16384 + 3, 1, 100, t);
    expect_status(t, 0, ST_ZERO, "zero page into a missing leaf with one extent left");
    read_wait(8'd9, 16384, 8, t);
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: configuration with traffic, generations
  // --------------------------------------------------------------------------

  // Volume vol reaches generation 15 on tree A, then a one-page request of page
  // P (mapped in A, zero in B) and a volume write to tree B are handed over on
  // consecutive edges. The write wraps the generation, so it must wait for the
  // page: its CONFIG_ACK comes after the page's response, and P read again at
  // generation 15 is ZERO from tree B, not a stale line of tree A.
  task automatic vw_behind_page(bit [7:0] vol, bit [1:0] op);
    bit [27:0]  root_a = new_root();
    bit [27:0]  root_b = new_root();
    bit [31:0]  page = 32'd700;
    bit [63:0]  entry_b = model.random_entry(0, 100, 0);
    int         tp;
    int         tv;
    bit [7:0]   t;
    vmw_req     rp;
    vmw_req     rv;
    vmw_pt_page data;

    model.fill_leaf(root_a, vol, 512, 100, 0, 0);
    model.fill_leaf(root_b, vol, 512, 0, 0, 0);
    model.set_entry(root_b, vol, page, entry_b);
    for (int k = 0; k < 15; k++) volume_write(vol, 1'b1, 32'd4096, root_a);
    drain();
    get_tag(tp);
    if (op == OP_WRITE) begin
      data = queue_pages(tp, 0, 1, 0);
      pt_wait();
      wait_cycles(12);
    end
    get_tag(tv);
    rp = send(req_page(op, tp, vol, page, 1));
    rv = send(req_volume_write(tv, vol, 1'b1, 32'd4096, root_b));
    wait_done(rv);
    wait_done(rp);
    if (rv.accept_cycle != rp.accept_cycle + 1)
      fail($sformatf("volume write behind a page: handshakes at cycles %0d and %0d, not consecutive",
                     rp.accept_cycle, rv.accept_cycle));
    if (!rsp_cycle.exists({9'd0, tv[7:0]}) || !rsp_cycle.exists({9'd0, tp[7:0]}))
      fail("volume write behind a page: a response is missing");
    else if (rsp_cycle[{9'd0, tv[7:0]}] < rsp_cycle[{9'd0, tp[7:0]}])
      fail($sformatf("volume write behind a page: CONFIG_ACK at cycle %0d, %0d cycles before the page's response",
                     rsp_cycle[{9'd0, tv[7:0]}],
                     rsp_cycle[{9'd0, tp[7:0]}] - rsp_cycle[{9'd0, tv[7:0]}]));
    for (int k = 0; k < 15; k++) volume_write(vol, 1'b1, 32'd4096, root_b);
    read_wait(vol, page, 1, t);
    expect_status(t, 0, ST_ZERO, "page read at generation 15 after a wrap behind its walk");
    if (payload_of(t, 0) != entry_b)
      fail($sformatf("page read after the wrap: payload %h, tree B holds %h", payload_of(t, 0), entry_b));
    drain();
  endtask

  task automatic test_config();
    bit [27:0] r10 = new_root();
    bit [27:0] r11 = new_root();
    bit [27:0] r12 = new_root();
    bit [7:0]  t;
    int        tg;
    vmw_req    r;

    for (int l = 0; l < 8; l++) model.fill_leaf(r10, 8'd10, l * 512, 60, 20, 10);
    model.fill_leaf(r11, 8'd11, 0, 60, 20, 10);
    model.fill_leaf(r12, 8'd12, 0, 60, 20, 10);
    volume_write(8'd10, 1'b1, 32'd4096, r10);
    push_extents(32);

    // a volume written while walks are in flight
    for (int k = 0; k < 80; k++) read_pages(8'd10, k * 32 + rnd(4), 1 + rnd(2), r);
    get_tag(tg);
    void'(send(req_volume_write(tg, 8'd11, 1'b1, 32'd512, r11)));
    for (int k = 0; k < 20; k++) read_pages(8'd11, rnd(500), 1 + rnd(8), r);
    for (int k = 0; k < 40; k++) read_pages(8'd10, 2560 + k * 32, 1, r);
    get_tag(tg);
    void'(send(req_volume_write(tg, 8'd10, 1'b1, 32'd2048, r10)));
    for (int k = 0; k < 20; k++) read_pages(8'd10, 2040 + rnd(20), 4, r);
    drain();

    // a volume write makes cached lines of that volume stale
    read_wait(8'd10, 100, 8, t);
    for (int i = 100; i < 108; i++) model.set_entry(r10, 8'd10, i, model.random_entry(50, 30, 10));
    volume_write(8'd10, 1'b1, 32'd2048, r10);
    read_wait(8'd10, 100, 8, t);

    // generation wrap: the 16th write clears the cache
    volume_write(8'd12, 1'b1, 32'd512, r12);
    volume_read(8'd12);
    read_wait(8'd12, 0, 64, t);
    for (int i = 0; i < 64; i++) model.set_entry(r12, 8'd12, i, model.random_entry(50, 30, 10));
    for (int k = 0; k < 16; k++) begin
      volume_write(8'd12, 1'b1, 32'd512, r12);
      if (k % 5 == 0) volume_read(8'd12);
    end
    volume_read(8'd12);
    read_wait(8'd12, 0, 64, t);

    // generation wrap with traffic on other volumes
    read_wait(8'd10, 200, 32, t);
    for (int k = 0; k < 16; k++) begin
      int tg;
      for (int j = 0; j < 3; j++) read_pages(8'd10, rnd(2000), 1 + rnd(4), r);
      get_tag(tg);
      void'(send(req_volume_write(tg, 8'd12, 1'b1, 32'd512, r12)));
      read_pages(8'd12, rnd(500), 1 + rnd(8), r);
    end
    drain();
    volume_read(8'd12);

    // a volume write taken right behind a one-page miss, at the generation wrap
    vw_behind_page(8'd16, OP_READ);
    vw_behind_page(8'd17, OP_WRITE);

    // first writes across a volume write
    for (int k = 0; k < 8; k++) begin
      write_pages(8'd11, rnd(500), 1 + rnd(2), 30, r);
      if (k == 4) begin
        int tg;
        get_tag(tg);
        void'(send(req_volume_write(tg, 8'd11, 1'b1, 32'd512, r11), r.dep, 8));
      end
    end
    drain();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: AXI errors and response back-pressure
  // --------------------------------------------------------------------------

  function automatic bit [39:0] path_beat(bit [27:0] root, bit [31:0] lba, int level);
    bit [63:0] re = model.dram.rd(root_addr(root, lba));
    bit [63:0] de;
    if (level == 0) return root_addr(root, lba);
    if (level == 1) return dir_addr(re[29:2], lba);
    de = model.dram.rd(dir_addr(re[29:2], lba));
    return leaf_addr(de[29:2], lba);
  endfunction

  task automatic test_errors();
    bit [27:0] r13 = new_root();
    bit [39:0] a;
    bit [7:0]  t;
    bit [31:0] v;
    bit [31:0] v2;
    int        n0;
    vmw_req    r;

    for (int l = 0; l < 4; l++) model.fill_leaf(r13, 8'd13, l * 512, 60, 20, 10);
    model.fill_leaf(r13, 8'd13, 4096, 0, 0, 0);
    volume_write(8'd13, 1'b1, 32'h0010_0000, r13);
    push_extents(40);

    // error on a leaf read: no fill, the next read walks again
    a = path_beat(r13, 300, 2);
    u_mem.dram.rd_err[a[39:5]] = 2'b10;
    read_wait(8'd13, 300, 1, t);
    expect_status(t, 0, ST_MEMERR, "SLVERR on the leaf read");
    u_mem.dram.rd_err.delete();
    n0 = u_mem.ar_count[a[39:5]];
    read_wait(8'd13, 301, 1, t);
    expect_value("leaf reads after a failed leaf read", u_mem.ar_count[a[39:5]], n0 + 1);
    expect_status(t, 0, model.resolve(r13, 301).st, "read after a failed leaf read");

    // errors on the root and directory reads
    a = path_beat(r13, 700, 0);
    u_mem.dram.rd_err[a[39:5]] = 2'b11;
    read_wait(8'd13, 700, 1, t);
    expect_status(t, 0, ST_MEMERR, "DECERR on the root read");
    u_mem.dram.rd_err.delete();
    a = path_beat(r13, 1100, 1);
    u_mem.dram.rd_err[a[39:5]] = 2'b10;
    read_wait(8'd13, 1100, 2, t);
    expect_status(t, 1, ST_MEMERR, "SLVERR on the directory read");
    u_mem.dram.rd_err.delete();
    read_wait(8'd13, 1100, 2, t);

    // error on the zero burst: no link, the extent is lost
    read_counter(5, v);
    a = {model.ring[model.taken_count], 12'd0};
    u_mem.dram.wr_err[a[39:5]] = 2'b10;
    write_wait(8'd13, 8192 + 17, 1, 0, t);
    expect_status(t, 0, ST_MEMERR, "SLVERR on the zero burst");
    if (model.leaf_exists(r13, 8192)) fail("leaf linked after its zero burst failed");
    u_mem.dram.wr_err.delete();
    read_counter(5, v2);
    expect_value("free extents after a failed zero burst", v2, v - 1);
    write_wait(8'd13, 8192 + 17, 1, 0, t);
    expect_status(t, 0, ST_OK, "write into a missing leaf after a failed zero burst");

    // error on an entry write, then on a link write
    a = leaf_addr(model.dram.rd(dir_addr(model.dram.rd(root_addr(r13, 4096)) >> 2, 4096)) >> 2, 4097);
    u_mem.dram.wr_err[a[39:5]] = 2'b10;
    write_wait(8'd13, 4097, 1, 0, t);
    expect_status(t, 0, ST_MEMERR, "SLVERR on the entry write");
    u_mem.dram.wr_err.delete();
    read_wait(8'd13, 4097, 1, t);
    expect_status(t, 0, ST_UNMAPPED, "entry after a failed entry write");
    write_wait(8'd13, 4097, 1, 0, t);
    expect_status(t, 0, ST_OK, "entry write after a failed one");
    a = dir_addr(model.dram.rd(root_addr(r13, 9216)) >> 2, 9216);
    u_mem.dram.wr_err[a[39:5]] = 2'b10;
    write_wait(8'd13, 9216 + 3, 1, 0, t);
    expect_status(t, 0, ST_MEMERR, "SLVERR on the link write");
    u_mem.dram.wr_err.delete();
    write_wait(8'd13, 9216 + 3, 1, 0, t);
    expect_status(t, 0, ST_OK, "write after a failed link");
    drain();
    check_counters();

    // responses held back for a long stretch while write data keeps arriving
    begin
      int unsigned acc0;
      int          tw;
      vmw_pt_page  last;
      read_wait(8'd13, 0, 64, t);
      rsp_mode = 2;
      acc0 = n_accepted;
      for (int k = 0; k < 40; k++) read_pages(8'd13, rnd(64), 1, r);
      get_tag(tw);
      last = queue_pages(tw, 0, 6, 50, 5);
      wait_cycles(2500);
      if (n_accepted - acc0 > 34)
        fail($sformatf("%0d requests accepted while responses were held back", n_accepted - acc0));
      if (n_accepted == acc0) fail("no request accepted while responses were held back");
      void'(send(req_page(OP_WRITE, tw, 8'd13, 4200, 6), last));
      wait_cycles(200);
      rsp_mode = 0;
      drain();
      rsp_mode = 1;
      rsp_pct = 30;
      for (int k = 0; k < 60; k++) read_pages(8'd13, rnd(2000), 1 + rnd(6), r);
      write_pages(8'd13, 4300, 4, 50, r);
      drain();
      rsp_mode = 0;
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: resets
  // --------------------------------------------------------------------------

  bit [27:0] rst_root;

  task automatic reset_traffic(int n);
    vmw_req r;
    for (int k = 0; k < n; k++) begin
      case (rnd(4))
        0: read_pages(8'd14, rnd(2048), 1 + rnd(8), r);
        1: read_pages(8'd14, 4096 + rnd(1024), 1, r);
        2: begin
          if (verdict_room(2)) write_pages(8'd14, 2048 + rnd(2000), 1 + rnd(2), 40, r);
        end
        default: read_pages(8'd14, 2048 + rnd(2000), 2, r);
      endcase
    end
  endtask

  task automatic reset_setup();
    volume_write(8'd14, 1'b1, 32'h0001_0000, rst_root);
    push_extents(24);
  endtask

  // core reset with requests in flight, an access waiting from the first cycle after it
  task automatic core_reset_in_traffic(int len, real offset, bit stale_check);
    int         t;
    vmw_req     ra;
    vmw_pt_page straddle;
    int         ts;
    int         wait_ready_cycles;
    bit [7:0]   tg;
    int         tw;
    vmw_pt_page pw;
    vmw_req     rs;
    vmw_req     rw;

    reset_traffic(30);
    get_tag(ts);
    straddle = new_page(ts, 0, 0, 50);
    wait_cycles(60);
    pt_wait();
    pt_q.push_back(straddle);
    wait_cycles(20);
    core_reset_pulse(len, offset);
    @(tick);
    model.tag_used[ts] = 1;

    if (stale_check) begin
      for (int i = 0; i < 16; i++) model.set_entry(rst_root, 8'd14, i, model.random_entry(50, 30, 10));
    end
    // the access, presented from the first cycle after the reset
    first_accept_after_reset = -1;
    get_tag(t);
    ra = send(req_volume_write(t, 8'd14, 1'b1, 32'h0001_0000, rst_root));
    // a later WRITE whose page comes whole after the reset keeps its verdict
    get_tag(tw);
    pw = new_page(tw, 0, chance(50));
    wait_cycles(20);
    pt_q.push_back(pw);
    wait_done(ra, 4000);
    wait_ready_cycles = int'(ra.accept_cycle - core_release_at);
    $display("NOTE core reset: first access accepted %0d cycles after the reset rose",
             wait_ready_cycles);
    if (wait_ready_cycles < 240)
      fail($sformatf("access accepted %0d cycles after a core reset, before the cache was cleared",
                     wait_ready_cycles));
    settle_after_core_reset();
    push_extents(24);
    pt_wait();
    wait_cycles(12);
    rs = send(req_page(OP_WRITE, ts, 8'd14, 2047, 1));
    rw = send(req_page(OP_WRITE, tw, 8'd14, 2046, 1));
    wait_done(rs);
    wait_done(rw);
    model.tag_used[ts] = 0;
    expect_status(ts, 0, ST_ORDER, "write whose data began before the core reset ended");
    if (model.rsp_log.exists({tw[7:0], 9'd0}) && model.rsp_log[{tw[7:0], 9'd0}][20:17] == ST_ORDER)
      fail("write whose data came whole after the core reset: ORDER_ERROR behind a cut page");
    if (stale_check) read_wait(8'd14, 0, 16, tg);
    reset_traffic(20);
    drain();
    check_counters();
  endtask

  task automatic noc_reset_in_traffic(int len, real offset);
    vmw_req r;
    int     t;
    reset_traffic(40);
    wait_cycles(150);
    fork
      noc_reset_pulse(len, offset);
      reset_traffic(10);
    join
    // a walk from the first cycle after the reset
    get_tag(t);
    r = send(req_page(OP_READ, t, 8'd14, 4096 + rnd(1024), 1));
    req_hi.push_back(r);
    void'(req_q.pop_back());
    wait_done(r);
    if (model.rsp_log[{t[7:0], 9'd0}][20:17] == ST_MEMERR)
      fail("walk accepted after the map-memory reset ended with MEMORY_ERROR");
    drain();
    check_counters();
    reset_traffic(20);
    drain();
  endtask

  // Resets that fall while a handshake output is high: the block idle with
  // req_ready high, a response held by rsp_ready low, and requests held by
  // the slave on AR, AW and W. The edge monitors above judge each output.
  task automatic core_reset_after_access();
    int     t;
    vmw_req r;
    get_tag(t);
    r = send(req_volume_write(t, 8'd14, 1'b1, 32'h0001_0000, rst_root));
    wait_done(r, 4000);
    settle_after_core_reset();
    push_extents(16);
  endtask

  task automatic resets_at_handshakes();
    vmw_req r;
    int     n;

    drain();
    wait_ready();
    if (req_ready !== 1'b1) fail("block idle without req_ready before a core reset");
    core_reset_pulse(64, 0.43);
    @(tick);
    core_reset_after_access();

    rsp_mode = 2;
    read_pages(8'd14, rnd(2048), 2, r);
    n = 0;
    while (rsp_valid !== 1'b1 && n < 4000) begin
      @(tick);
      n++;
    end
    if (rsp_valid !== 1'b1) fail("no response held before a core reset");
    core_reset_pulse(64, 0.17);
    rsp_mode = 0;
    @(tick);
    core_reset_after_access();

    // writes walk first, then wait on AW and W; reads then wait on AR
    u_mem.aw_ready_pct = 0;
    u_mem.w_ready_pct = 0;
    for (int k = 0; k < 4; k++) begin
      if (verdict_room(2)) write_pages(8'd14, 2048 + rnd(2000), 2, 0, r);
    end
    n = 0;
    while (axi_awvalid !== 1'b1 && n < 8000) begin
      @(tick);
      n++;
    end
    u_mem.ar_ready_pct = 0;
    for (int k = 0; k < 8; k++) read_pages(8'd14, 4096 + rnd(1024), 1, r);
    n = 0;
    while (!(axi_arvalid === 1'b1 && axi_awvalid === 1'b1) && n < 8000) begin
      @(tick);
      n++;
    end
    if (axi_arvalid !== 1'b1 || axi_awvalid !== 1'b1)
      fail("no read and write held by the slave before a map-memory reset");
    noc_reset_pulse(64, 0.23);
    u_mem.ar_ready_pct = 100;
    u_mem.aw_ready_pct = 100;
    u_mem.w_ready_pct = 100;
    drain();
    check_counters();
  endtask

  // A core reset while reads wait in a slow map memory: the port finishes
  // them before it serves new walks, whose read IDs repeat theirs.
  task automatic core_reset_slow_memory();
    bit [27:0]   other = new_root();
    int unsigned ar0;
    int          t;
    vmw_req      r;

    model.fill_leaf(other, 8'd15, 0, 60, 20, 10);
    volume_write(8'd15, 1'b1, 32'd512, other);
    drain();
    ar0 = u_mem.n_ar;
    u_mem.read_ns = 1500.0;
    for (int k = 0; k < 8; k++) read_pages(8'd15, 64 * k + rnd(64), 1, r);
    while (u_mem.n_ar < ar0 + 8) @(tick);
    u_mem.read_ns = 100.0;
    core_reset_pulse(64, 0.29);
    @(tick);
    get_tag(t);
    r = send(req_volume_write(t, 8'd14, 1'b1, 32'h0001_0000, rst_root));
    wait_done(r, 4000);
    for (int k = 0; k < 12; k++) read_pages(8'd14, 4096 + 64 * k + rnd(64), 1, r);
    drain();
    settle_after_core_reset();
    push_extents(16);
  endtask

  // Resets with test_mode high act at the ports, past the synchronizers.
  task automatic test_mode_resets();
    int     t;
    vmw_req r;

    // the bypass switched on with walks in flight changes nothing
    for (int k = 0; k < 8; k++) read_pages(8'd14, rnd(2048), 1 + rnd(4), r);
    wait_cycles(60);
    test_mode = 1'b1;
    drain();

    for (int k = 0; k < 8; k++) read_pages(8'd14, 4096 + rnd(1024), 1, r);
    wait_cycles(120);
    core_reset_pulse(64, 0.37);
    @(tick);
    get_tag(t);
    r = send(req_volume_write(t, 8'd14, 1'b1, 32'h0001_0000, rst_root));
    wait_done(r, 4000);
    settle_after_core_reset();
    push_extents(16);

    for (int k = 0; k < 8; k++) read_pages(8'd14, 4096 + rnd(1024), 1, r);
    wait_cycles(150);
    noc_reset_pulse(64, 0.19);
    drain();
    check_counters();
    reset_traffic(12);
    drain();
    test_mode = 1'b0;
    wait_cycles(10);
  endtask

  task automatic test_reset();
    rst_root = new_root();
    for (int l = 0; l < 4; l++) model.fill_leaf(rst_root, 8'd14, l * 512, 60, 20, 10);
    for (int l = 4; l < 8; l++) if (l != 6) model.fill_leaf(rst_root, 8'd14, l * 512, 0, 30, 0);
    for (int l = 8; l < 10; l++) model.fill_leaf(rst_root, 8'd14, l * 512, 60, 20, 10);
    reset_setup();

    // stale lines: cached at generation 1 before the reset, changed during it
    begin
      bit [7:0] t;
      read_wait(8'd14, 0, 16, t);
    end
    core_reset_in_traffic(64, 0.31, 1);
    noc_reset_in_traffic(64, 0.27);

    // minimum resets alone and together, edges at varied offsets
    for (int k = 0; k < 6; k++) begin
      real off_core = 0.05 + 0.137 * k;
      real off_noc  = 0.61 - 0.09 * k;
      int  mode = k % 3;
      reset_traffic(12);
      wait_cycles(40 + rnd(60));
      if (mode == 1) begin
        noc_reset_pulse(64, off_noc);
        wait_cycles(10);
        drain();
        check_counters();
      end else begin
        int         t;
        vmw_req     ra;
        if (mode == 0) begin
          core_reset_pulse(64, off_core);
        end else begin
          fork
            core_reset_pulse(64, off_core);
            begin
              #(0.41 * k);
              noc_reset_pulse(64, off_noc);
            end
          join
        end
        @(tick);
        get_tag(t);
        ra = send(req_volume_write(t, 8'd14, 1'b1, 32'h0001_0000, rst_root));
        wait_done(ra, 4000);
        if (ra.accept_cycle - core_release_at < 240)
          fail($sformatf("access accepted %0d cycles after a core reset",
                         ra.accept_cycle - core_release_at));
        settle_after_core_reset();
        push_extents(16);
      end
      reset_traffic(16);
      drain();
    end
    check_counters();

    resets_at_handshakes();
    core_reset_slow_memory();
    test_mode_resets();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Test: restarts at the leaf level
  // --------------------------------------------------------------------------

  // A read caches the line, then 32 first writes of its four pages find it
  // cached. The first becomes the owner, and the slave holds its write
  // response until all 32 have been accepted, so that the other 31 wait for it
  // at any clock ratio and then restart from the leaf that their lookup gave.
  task automatic restart_line(bit [7:0] vol, bit [27:0] root, bit [31:0] line);
    bit [39:0]   leaf_beat = path_beat(root, line, 2);
    bit [63:0]   root_words[$];
    bit [63:0]   entry[4];
    bit [31:0]   a0;
    bit [31:0]   a1;
    bit [7:0]    t;
    int          tags[$];
    int unsigned ar0;
    int unsigned aw0;
    int unsigned leaf0;
    int          restarts = 0;
    int          waited = 0;
    vmw_pt_page  pages[$];
    vmw_req      last = null;

    read_wait(vol, line, 1, t);
    expect_status(t, 0, ST_UNMAPPED, "read that caches the line");
    for (int i = 0; i < 32 * 512; i++) root_words.push_back(model.dram.rd({root, 12'd0} + 40'(8 * i)));
    read_counter(2, a0);

    // 32 first writes, eight to each page of the line
    for (int k = 0; k < 32; k++) begin
      int tw;
      get_tag(tw);
      tags.push_back(tw);
      pages.push_back(queue_pages(tw, 0, 1, 0));
    end
    pt_wait();
    ar0 = u_mem.n_ar;
    aw0 = u_mem.n_aw;
    leaf0 = u_mem.ar_count.exists(leaf_beat[39:5]) ? u_mem.ar_count[leaf_beat[39:5]] : 0;
    u_mem.held_write[leaf_beat[39:5]] = 1;
    foreach (tags[k]) last = send(req_page(OP_WRITE, tags[k], vol, line + k % 4, 1), pages[k]);

    // every write accepted and the owner's entry write out
    while ((!last.accepted || u_mem.n_aw == aw0) && waited < 4000) begin
      @(tick);
      waited++;
    end
    if (waited == 4000) fail($sformatf("line %h: writes not accepted or no entry write in 4000 cycles", line));
    wait_cycles(300);
    expect_value("entry writes of the line while the first one waits for its response",
                 u_mem.n_aw - aw0, 1);
    expect_value("reads while the first entry write of the line waits for its response",
                 u_mem.n_ar - ar0, 0);
    expect_value("pages open while the first entry write of the line waits for its response",
                 model.open_count(), 32);
    u_mem.held_write.delete();
    drain();

    // The first write of each page takes the extent; the others of that page return it.
    for (int k = 0; k < 4; k++) begin
      entry[k] = model.get_entry(root, line + k);
      if (entry[k][1:0] != 2'd1)
        fail($sformatf("lba %h: leaf entry %h after its first writes", line + k, entry[k]));
    end
    foreach (tags[k]) begin
      expect_status(tags[k], 0, ST_OK, "first write of a cached line");
      if (payload_of(tags[k], 0) != entry[k % 4])
        fail($sformatf("write tag %0d of lba %h returned %h, leaf entry %h", tags[k], line + k % 4,
                       payload_of(tags[k], 0), entry[k % 4]));
    end
    foreach (root_words[i]) begin
      if (model.dram.rd({root, 12'd0} + 40'(8 * i)) != root_words[i]) begin
        fail($sformatf("root word %0d changed from %h to %h", i, root_words[i],
                       model.dram.rd({root, 12'd0} + 40'(8 * i))));
        break;
      end
    end

    // Each restart reads the leaf beat alone; the count shows that the case restarted.
    restarts = (u_mem.ar_count.exists(leaf_beat[39:5]) ? u_mem.ar_count[leaf_beat[39:5]] : 0) - leaf0;
    $display("NOTE line %h: %0d restarts read the leaf", line, restarts);
    if (restarts < 1) fail($sformatf("line %h: no write restarted at the leaf", line));
    expect_value("reads after the restarts, all of the leaf beat", u_mem.n_ar - ar0, restarts);
    read_counter(2, a1);
    expect_value("extents for 32 first writes of one line", a1 - a0, 4);

    read_wait(vol, line, 4, t);
    for (int k = 0; k < 4; k++) begin
      expect_status(t, k, ST_OK, "read of a page written after restarts");
      if (payload_of(t, k) != entry[k])
        fail($sformatf("read of lba %h returned %h, leaf entry %h", line + k, payload_of(t, k), entry[k]));
    end
  endtask

  // The owner of one line is the first context freed, and the next read takes
  // it, so the second line's owner is another context: every context waits
  // and restarts in one of the two lines.
  task automatic test_restart();
    bit [27:0] r18 = new_root();
    model.fill_leaf(r18, 8'd18, 0, 0, 0, 0);
    volume_write(8'd18, 1'b1, 32'h0001_0000, r18);
    push_extents(16);
    restart_line(8'd18, r18, 32'h0000_0104);
    restart_line(8'd18, r18, 32'h0000_01f0);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  function automatic void finish_run();
    if (finished) return;
    $display("SUMMARY test=%s seed=%0d cycles=%0d accepted=%0d responses=%0d pass-through=%0d pages=%0d AXI reads=%0d writes=%0d failed checks=%0d",
             test, seed, cycle, n_accepted, model.n_rsp, n_pt_checked, n_pt_pages, u_mem.n_ar,
             u_mem.n_aw, errors);
    $display("SUMMARY statuses OK %0d UNMAPPED %0d ZERO %0d RANGE %0d LENGTH %0d NO_DIRECTORY %0d NO_SPACE %0d MEMORY %0d ORDER %0d ACK %0d",
             model.n_rsp_status[0], model.n_rsp_status[1], model.n_rsp_status[2],
             model.n_rsp_status[3], model.n_rsp_status[4], model.n_rsp_status[5],
             model.n_rsp_status[6], model.n_rsp_status[7], model.n_rsp_status[8],
             model.n_rsp_status[9]);
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic print_figures();
    if (fig_hit_kcycle >= 0) $display("FIGURE hit_per_kcycle %0d", fig_hit_kcycle);
    if (fig_hit_latency >= 0) $display("FIGURE hit_latency_cycles %0d", fig_hit_latency);
    if (fig_miss_pct >= 0) $display("FIGURE miss_rate_pct %0d", fig_miss_pct);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("contexts=%d", contexts));
    void'($value$plusargs("lines=%d", miss_lines));
    void'($value$plusargs("read_ns=%f", u_mem.read_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace_rsp = $test$plusargs("trace_rsp");
    rng_seed(seed);
    model = new(u_mem.dram);
    u_mem.model = model;
    initial_reset();
    $display("NOTE test %s seed %0d, clk_core %0.4f ns, clk_noc %0.4f ns", test, seed,
             core_period, noc_period);
    case (test)
      "workload": begin
        build_hot();
        build_cold(1024);
        build_write(12);
        push_extents(128);
        phase_hits(2500);
        phase_misses(768);
        phase_mixed(9000, 12, 0);
        print_figures();
        $display("FIGURE cycles %0d", cycle);
      end
      "hits": begin
        build_hot();
        phase_hits(3000);
        print_figures();
      end
      "misses": begin
        build_cold(miss_lines);
        phase_misses(miss_lines);
        print_figures();
      end
      "range":  test_range();
      "order":  test_order();
      "alloc":  test_alloc();
      "config": test_config();
      "errors": test_errors();
      "reset":  test_reset();
      "restart": test_restart();
      "stress": begin
        noise = 1;
        u_mem.ar_ready_pct = 70;
        u_mem.aw_ready_pct = 60;
        u_mem.w_ready_pct = 75;
        u_mem.r_stall_pct = 20;
        u_mem.b_stall_pct = 20;
        u_mem.jitter_ns = 60;
        rsp_mode = 1;
        rsp_pct = 75;
        build_hot();
        build_cold(512);
        build_write(8);
        push_extents(128);
        phase_mixed(12000, 8, 1);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain();
    finish_run();
  end

endmodule
