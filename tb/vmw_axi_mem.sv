// ============================================================================
// vmw_axi_mem.sv : AXI4 map-memory slave model with error injection
// ============================================================================

module vmw_axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [6:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [6:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,

  input  logic         awvalid,
  output logic         awready,
  input  logic [6:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [6:0]   bid,
  output logic [1:0]   bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import vmw_ref_pkg::*;

  // image and model, shared with the bench
  vmw_dram dram = new();
  vmw_ref  model = null;

  // settings
  real read_ns      = 100.0;
  real write_ns     = 100.0;
  int  jitter_ns    = 0;
  int  ar_ready_pct = 100;
  int  aw_ready_pct = 100;
  int  w_ready_pct  = 100;
  int  r_stall_pct  = 0;
  int  b_stall_pct  = 0;
  bit  trace        = 0;

  // beats whose reads are answered only once the bench deletes them here
  bit  held[bit [34:0]];

  // beats whose write responses wait in the same way
  bit  held_write[bit [34:0]];

  initial trace = $test$plusargs("trace_axi");

  // statistics
  longint      cycles       = 0;
  int unsigned n_ar         = 0;
  int unsigned n_r          = 0;
  int unsigned n_aw         = 0;
  int unsigned n_b          = 0;
  real         read_ns_sum  = 0.0;
  int unsigned n_r_offered  = 0;
  int unsigned n_r_refused  = 0;
  int unsigned ar_count[bit [34:0]];
  int unsigned reset_age    = 0;
  int unsigned max_reads    = 0;

  // transactions
  vmw_axi_read  reads[$];
  vmw_axi_read  r_cur = null;
  vmw_axi_write aw_q[$];
  vmw_axi_write b_q[$];
  vmw_axi_write b_cur = null;
  bit [255:0]   w_data_q[$];
  bit [31:0]    w_strb_q[$];
  bit           w_last_q[$];

  // previous cycle, for the hold rules
  bit         ar_wait = 0;
  bit [46:0]  ar_prev = '0;
  bit         aw_wait = 0;
  bit [54:0]  aw_prev = '0;
  bit         w_wait  = 0;
  bit [288:0] w_prev  = '0;

  initial begin
    arready = 0;
    rvalid  = 0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    awready = 0;
    wready  = 0;
    bvalid  = 0;
    bid     = '0;
    bresp   = '0;
  end

  function automatic void drop_all();
    reads.delete();
    r_cur = null;
    aw_q.delete();
    b_q.delete();
    b_cur = null;
    w_data_q.delete();
    w_strb_q.delete();
    w_last_q.delete();
    ar_wait = 0;
    aw_wait = 0;
    w_wait = 0;
    arready = 0;
    rvalid = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
  endfunction

  // one beat of write data against the oldest open burst
  function automatic void write_beat(bit [255:0] data, bit [31:0] strb, bit last);
    vmw_axi_write w = aw_q[0];
    bit           err = w.resp[1];
    w.beats++;
    if (last != (w.beats == int'(w.len) + 1))
      fail($sformatf("AXI: WLAST %0d on beat %0d of a burst of %0d at %h", last, w.beats,
                     int'(w.len) + 1, w.addr));
    if (w.len == 8'd0) begin
      int lane = -1;
      for (int i = 0; i < 4; i++) if (strb == (32'hff << (8 * i))) lane = i;
      if (lane < 0) begin
        fail($sformatf("AXI: entry write at %h with strobes %h", w.addr, strb));
      end else begin
        if (w.addr[4:0] != 0 && w.addr[4:0] != 5'(lane * 8))
          fail($sformatf("AXI: entry write at %h with strobes of lane %0d", w.addr, lane));
        if (model != null) w.wid = model.entry_write(w.addr, lane, data[64*lane +: 64], err);
      end
    end else begin
      if (data != 0 || strb != 32'hffff_ffff)
        fail($sformatf("AXI: zero burst at %h beat %0d carries data %h strobes %h", w.addr,
                       w.beats - 1, data, strb));
      if (w.beats == int'(w.len) + 1) begin
        if (model != null) model.zero_burst_data(w.wid, err);
      end
    end
    if (w.beats == int'(w.len) + 1) begin
      w.due = $realtime + write_ns + real'(rnd(jitter_ns + 1));
      b_q.push_back(w);
      void'(aw_q.pop_front());
    end
  endfunction

  always @(negedge clk) begin
    if (finished) begin
      // nothing after the verdict
    end else if (!rst_n) begin
      reset_age++;
      drop_all();
      if (reset_age > 4 && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 ||
                            rready !== 1'b0 || bready !== 1'b0))
        fail($sformatf("AXI: valid or ready high during map-memory reset (ar %b aw %b w %b r %b b %b)",
                       arvalid, awvalid, wvalid, rready, bready));
    end else begin
      reset_age = 0;
      cycles++;
      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        fail("AXI: unknown value on a valid or ready");

      // hold rules
      if (ar_wait && (!arvalid || {arid, araddr} != ar_prev))
        fail("AXI: AR changed or withdrawn before its handshake");
      if (aw_wait && (!awvalid || {awid, awaddr, awlen} != aw_prev))
        fail("AXI: AW changed or withdrawn before its handshake");
      if (w_wait && (!wvalid || {wdata, wstrb, wlast} != w_prev))
        fail("AXI: W changed or withdrawn before its handshake");

      // read address
      arready = chance(ar_ready_pct);
      ar_wait = arvalid && !arready;
      ar_prev = {arid, araddr};
      if (arvalid && arready) begin
        automatic vmw_axi_read r = new();
        r.id = arid;
        r.addr = araddr;
        r.t_ar = $realtime;
        r.due = $realtime + read_ns + real'(rnd(jitter_ns + 1));
        reads.push_back(r);
        n_ar++;
        if (trace) $display("[%0.3f ns] AR id %0d addr %h", $realtime, arid, araddr);
        if (reads.size() > max_reads) max_reads = reads.size();
        if (araddr[4:0] != 0) fail($sformatf("AXI: read at unaligned address %h", araddr));
        if (ar_count.exists(araddr[39:5])) ar_count[araddr[39:5]]++;
        else ar_count[araddr[39:5]] = 1;
      end

      // write address
      awready = chance(aw_ready_pct);
      aw_wait = awvalid && !awready;
      aw_prev = {awid, awaddr, awlen};
      if (awvalid && awready) begin
        automatic vmw_axi_write w = new();
        w.id = awid;
        w.addr = awaddr;
        w.len = awlen;
        w.beats = 0;
        w.wid = -1;
        w.resp = dram.wr_err.exists(awaddr[39:5]) ? dram.wr_err[awaddr[39:5]] : 2'b00;
        n_aw++;
        if (awlen == 8'd127) begin
          if (model != null) w.wid = model.zero_burst(awaddr);
        end else if (awlen != 8'd0) begin
          fail($sformatf("AXI: write burst of %0d beats at %h", int'(awlen) + 1, awaddr));
        end
        aw_q.push_back(w);
        if (trace) $display("[%0.3f ns] AW id %0d addr %h len %0d", $realtime, awid, awaddr, awlen);
      end

      // write data
      wready = chance(w_ready_pct);
      w_wait = wvalid && !wready;
      w_prev = {wdata, wstrb, wlast};
      if (wvalid && wready) begin
        w_data_q.push_back(wdata);
        w_strb_q.push_back(wstrb);
        w_last_q.push_back(wlast);
      end
      while (aw_q.size() != 0 && w_data_q.size() != 0) begin
        write_beat(w_data_q.pop_front(), w_strb_q.pop_front(), w_last_q.pop_front());
      end
      if (w_data_q.size() > 256) fail("AXI: write data far ahead of its address");

      // read data, in order per ID
      if (r_cur != null) begin
        // beat still offered
      end else if (!chance(r_stall_pct)) begin
        automatic bit seen_id[bit [6:0]];
        for (int i = 0; i < reads.size(); i++) begin
          if (!seen_id.exists(reads[i].id)) begin
            if (reads[i].due <= $realtime && !held.exists(reads[i].addr[39:5])) begin
              r_cur = reads[i];
              reads.delete(i);
              break;
            end
            seen_id[reads[i].id] = 1;
          end
        end
        if (r_cur != null) begin
          rid = r_cur.id;
          if (dram.rd_err.exists(r_cur.addr[39:5])) begin
            rresp = dram.rd_err[r_cur.addr[39:5]];
            rdata = {8{rnd32()}};
            if (model != null) model.read_error(r_cur.addr);
          end else begin
            rresp = 2'b00;
            rdata = dram.rd_beat(r_cur.addr);
          end
        end
      end
      // A read's memory time is its latency alone. The wait for rready is
      // the block's, and so is a wait behind a beat that rready holds back.
      rvalid = (r_cur != null);
      if (rvalid) begin
        n_r_offered++;
        if (!rready) n_r_refused++;
      end
      if (rvalid && rready) begin
        if (trace) $display("[%0.3f ns] R id %0d resp %0d data %h", $realtime, rid, rresp, rdata);
        read_ns_sum += r_cur.due - r_cur.t_ar;
        n_r++;
        r_cur = null;
      end

      // write responses, in order per ID
      if (b_cur != null) begin
        // response still offered
      end else if (!chance(b_stall_pct)) begin
        automatic bit seen_id[bit [6:0]];
        for (int i = 0; i < b_q.size(); i++) begin
          if (!seen_id.exists(b_q[i].id)) begin
            if (b_q[i].due <= $realtime && !held_write.exists(b_q[i].addr[39:5])) begin
              b_cur = b_q[i];
              b_q.delete(i);
              break;
            end
            seen_id[b_q[i].id] = 1;
          end
        end
        if (b_cur != null) begin
          bid = b_cur.id;
          bresp = b_cur.resp;
        end
      end
      bvalid = (b_cur != null);
      if (bvalid && bready) begin
        n_b++;
        if (trace) $display("[%0.3f ns] B id %0d resp %0d", $realtime, bid, bresp);
        if (model != null) begin
          if (b_cur.wid >= 0) model.write_done(b_cur.wid, b_cur.resp[1]);
        end
        b_cur = null;
      end
    end
  end

  // transactions still open
  function automatic int busy();
    int n = reads.size() + aw_q.size() + b_q.size() + w_data_q.size();
    if (r_cur != null) n++;
    if (b_cur != null) n++;
    return n;
  endfunction

endmodule
