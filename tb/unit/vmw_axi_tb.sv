// ============================================================================
// vmw_axi_tb.sv : unit testbench of the map-memory port
// ============================================================================

module vmw_axi_tb;

  timeunit 1ps;
  timeprecision 1fs;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  realtime core_period = 925.9;
  realtime noc_period  = 800.0;

  logic clk_core   = 1'b0;
  logic clk_noc    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n  = 1'b0;
  logic rst_core;
  logic rst_noc;

  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(171.3);
    forever begin
      #(noc_period / 2.0);
      clk_noc = ~clk_noc;
    end
  end

  // The port's handshake gating is at the top level
  /* verilator lint_off UNUSEDSIGNAL */
  logic core_out_en;
  logic noc_out_en;
  /* verilator lint_on UNUSEDSIGNAL */

  vmw_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core),
    .out_en    (core_out_en)
  );

  vmw_reset_sync u_rst_noc (
    .clk       (clk_noc),
    .rst_n     (rst_noc_n),
    .test_mode (1'b0),
    .rst       (rst_noc),
    .out_en    (noc_out_en)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         ar_valid = 1'b0;
  logic         ar_ready;
  logic [6:0]   ar_id    = '0;
  logic [39:0]  ar_addr  = '0;
  logic         aw_valid = 1'b0;
  logic         aw_ready;
  logic [6:0]   aw_id    = '0;
  logic [39:0]  aw_addr  = '0;
  logic         aw_zero  = 1'b0;
  logic [63:0]  aw_entry = '0;
  logic         r_valid;
  logic         r_ready  = 1'b0;
  logic [6:0]   r_id;
  logic [255:0] r_data;
  logic         r_err;
  logic         b_valid;
  logic         b_ready  = 1'b0;
  logic [6:0]   b_id;
  logic         b_err;
  logic         axi_up;
  logic         axi_flush;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [6:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid  = 1'b0;
  logic         axi_rready;
  logic [6:0]   axi_rid     = '0;
  logic [255:0] axi_rdata   = '0;
  logic [1:0]   axi_rresp   = '0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [6:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready  = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid  = 1'b0;
  logic         axi_bready;
  logic [6:0]   axi_bid     = '0;
  logic [1:0]   axi_bresp   = '0;

  vmw_axi dut (
    .clk_core    (clk_core),
    .rst_core    (rst_core),
    .clk_noc     (clk_noc),
    .rst_noc     (rst_noc),
    .scan_en     (1'b0),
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

  // --------------------------------------------------------------------------
  // Synchronizer timing
  // --------------------------------------------------------------------------

  // A bit that changes just before a synchronizer samples it can resolve
  // either way. Half of the bits that changed within the window before an
  // edge keep their old value for one more cycle, so that the bits of a
  // pointer and the handshake levels reach the far side in every order that
  // the silicon can produce. The window is shorter than either clock period,
  // so it holds at most one step of a Gray pointer.
  bit      sync_jitter   = 1'b1;
  int      n_late;
  realtime jitter_window = 300.0;

`define SYNC_JITTER(name, path, clock)                                            \
  logic [3:0] name``_d      = '0;                                                 \
  logic [3:0] name``_recent = '0;                                                 \
  realtime    name``_time   = 0.0;                                                \
                                                                                  \
  always @(path.d) begin                                                          \
    name``_recent = 4'(path.d) ^ name``_d;                                        \
    name``_d      = 4'(path.d);                                                   \
    name``_time   = $realtime;                                                    \
  end                                                                             \
                                                                                  \
  always @(posedge clock) begin                                                   \
    logic [3:0] earlier;                                                          \
    logic [3:0] late;                                                             \
    earlier = 4'(path.sync_meta);                                                 \
    late    = 4'($urandom);                                                       \
    if (!sync_jitter || path.rst || name``_time >= $realtime ||                   \
        $realtime - name``_time > jitter_window) begin                            \
      late = 4'd0;                                                                \
    end                                                                           \
    late = late & name``_recent;                                                  \
    #1;                                                                           \
    late = late & (earlier ^ 4'(path.sync_meta));                                 \
    if (late != 4'd0) begin                                                       \
      n_late++;                                                                   \
      force path.sync_meta = type(path.sync_meta)'((4'(path.sync_meta) & ~late) | (earlier & late)); \
      release path.sync_meta;                                                     \
    end                                                                           \
  end

  `SYNC_JITTER(jitter_noc_levels, dut.u_sync_noc_levels, clk_core)
  `SYNC_JITTER(jitter_core_levels, dut.u_sync_core_levels, clk_noc)
  `SYNC_JITTER(jitter_ar_rgray, dut.u_arq.u_sync_rgray, clk_core)
  `SYNC_JITTER(jitter_ar_wgray, dut.u_arq.u_sync_wgray, clk_noc)
  `SYNC_JITTER(jitter_aw_rgray, dut.u_awq.u_sync_rgray, clk_core)
  `SYNC_JITTER(jitter_aw_wgray, dut.u_awq.u_sync_wgray, clk_noc)
  `SYNC_JITTER(jitter_r_rgray, dut.u_rq.u_sync_rgray, clk_noc)
  `SYNC_JITTER(jitter_r_wgray, dut.u_rq.u_sync_wgray, clk_core)
  `SYNC_JITTER(jitter_b_rgray, dut.u_bq.u_sync_rgray, clk_noc)
  `SYNC_JITTER(jitter_b_wgray, dut.u_bq.u_sync_wgray, clk_core)

  // --------------------------------------------------------------------------
  // Checking functions
  // --------------------------------------------------------------------------

  int errors;

  function automatic void fail(input string text);
    errors++;
    $error("%0t ps: %s", $realtime, text);
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 32);
  endfunction

  // Memory contents and error responses as functions of id and address, so
  // that the core side can check what the slave returned.
  function automatic logic [255:0] read_data(input logic [6:0] id, input logic [39:0] addr);
    logic [255:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[64*lane +: 64] = mix({id, addr, 15'd0, lane[1:0]});
    end
    return data;
  endfunction

  function automatic logic resp_err(input logic [6:0] id, input logic [39:0] addr,
                                    input logic write);
    logic [63:0] hash;
    hash = mix({id, addr, write, 16'h5A5A});
    return (hash >> 60) == 64'd0;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // --------------------------------------------------------------------------
  // Core side: traffic and scoreboard
  // --------------------------------------------------------------------------

  bit  traffic      = 1'b0;
  int  ar_rate;
  int  aw_rate;
  int  zero_rate;
  int  r_ready_rate;
  int  b_ready_rate;

  // Transfers outstanding at the core, by id
  logic [39:0] reads_open  [logic [6:0]];
  logic [39:0] writes_open [logic [6:0]];

  // Every write pushed, by {id, address}: {zero, entry}
  logic [64:0] writes_sent [logic [46:0]];

  int n_ar_push;
  int n_aw_push;
  int n_zero_push;
  int n_r_pop;
  int n_b_pop;
  int n_r_err;
  int n_b_err;
  int n_flush;

  function automatic logic [6:0] free_id(input bit write, output bit found);
    logic [6:0] id;
    found = 1'b0;
    id    = '0;
    for (int tries = 0; tries < 16 && !found; tries++) begin
      id = 7'($urandom_range(127));
      found = write ? !writes_open.exists(id) : !reads_open.exists(id);
    end
    return id;
  endfunction

  always @(posedge clk_core) begin
    bit          found;
    logic [6:0]  id;
    logic        zero;
    logic [36:0] bits;

    // outputs of the cycle that ends here
    if (rst_core && (ar_ready || aw_ready || r_valid || b_valid)) begin
      fail("core-side valid or ready high during rst_core");
    end
    if (!axi_up && (ar_ready || aw_ready)) begin
      fail("ar_ready or aw_ready high while axi_up is low");
    end

    if (rst_core) begin
      reads_open.delete();
      writes_open.delete();
      ar_valid <= 1'b0;
      aw_valid <= 1'b0;
      r_ready  <= 1'b0;
      b_ready  <= 1'b0;
    end else begin
      // handshakes
      if (ar_valid && ar_ready) begin
        reads_open[ar_id] = ar_addr;
        n_ar_push++;
      end
      if (aw_valid && aw_ready) begin
        writes_open[aw_id]            = aw_addr;
        writes_sent[{aw_id, aw_addr}] = {aw_zero, aw_entry};
        n_aw_push++;
        if (aw_zero) begin
          n_zero_push++;
        end
      end
      if (r_valid && r_ready) begin
        n_r_pop++;
        if (!reads_open.exists(r_id)) begin
          fail($sformatf("R with id %0d and no read outstanding", r_id));
        end else begin
          if (r_data !== read_data(r_id, reads_open[r_id])) begin
            fail($sformatf("R data of id %0d", r_id));
          end
          if (r_err !== resp_err(r_id, reads_open[r_id], 1'b0)) begin
            fail($sformatf("R error bit of id %0d", r_id));
          end
          n_r_err += int'(r_err);
          reads_open.delete(r_id);
        end
      end
      if (b_valid && b_ready) begin
        n_b_pop++;
        if (!writes_open.exists(b_id)) begin
          fail($sformatf("B with id %0d and no write outstanding", b_id));
        end else begin
          if (b_err !== resp_err(b_id, writes_open[b_id], 1'b1)) begin
            fail($sformatf("B error bit of id %0d", b_id));
          end
          n_b_err += int'(b_err);
          writes_open.delete(b_id);
        end
      end
      if (axi_flush) begin
        n_flush++;
        reads_open.delete();
        writes_open.delete();
      end

      // new requests
      if (!ar_valid || ar_ready) begin
        ar_valid <= 1'b0;
        if (traffic && $urandom_range(99) < ar_rate) begin
          id = free_id(1'b0, found);
          if (found) begin
            bits      = 37'(random64());
            ar_valid <= 1'b1;
            ar_id    <= id;
            ar_addr  <= {bits[34:0], 5'd0};
          end
        end
      end
      if (!aw_valid || aw_ready) begin
        aw_valid <= 1'b0;
        if (traffic && $urandom_range(99) < aw_rate) begin
          id   = free_id(1'b1, found);
          zero = ($urandom_range(99) < zero_rate);
          if (found) begin
            bits      = 37'(random64());
            aw_valid <= 1'b1;
            aw_id    <= id;
            aw_zero  <= zero;
            aw_entry <= random64();
            if (zero) begin
              aw_addr <= {bits[27:0], 12'd0};
            end else begin
              aw_addr <= {bits[36:0], 3'd0};
            end
          end
        end
      end
      r_ready <= ($urandom_range(99) < r_ready_rate);
      b_ready <= ($urandom_range(99) < b_ready_rate);
    end
  end

  // --------------------------------------------------------------------------
  // AXI slave model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [6:0]  id;
    logic [39:0] addr;
    longint      due;
  } read_t;

  typedef struct {
    logic [6:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  typedef struct {
    logic [6:0] id;
    logic       err;
    longint     due;
  } resp_t;

  int     ar_ready_rate;
  int     aw_ready_rate;
  int     w_ready_rate;
  int     r_gap_rate;
  int     latency_max;

  longint noc_cycle;
  read_t  reads_wait [$];
  burst_t bursts_wait [$];
  beat_t  beats_wait [$];
  resp_t  resps_wait [$];
  bit     read_busy  [logic [6:0]];
  bit     write_busy [logic [6:0]];
  int     beat_index;
  logic   burst_zero = 1'b0;
  logic [46:0] burst_key = '0;

  int n_slave_ar;
  int n_slave_aw;
  int n_slave_beats;
  int n_slave_r;
  int n_slave_b;
  int n_slave_zero_beats;

  // previous edge, for the valid-until-ready rule
  bit           prev_quiet = 1'b0;
  logic         prev_arvalid;
  logic         prev_arready;
  logic [46:0]  prev_ar;
  logic         prev_awvalid;
  logic         prev_awready;
  logic [54:0]  prev_aw;
  logic         prev_wvalid;
  logic         prev_wready;
  logic [288:0] prev_w;

  // Checks one W beat against the oldest burst waiting for data
  task automatic take_beat(input beat_t beat);
    burst_t      burst;
    int          lane;
    int          lanes;
    logic [39:0] addr;
    logic [64:0] sent;

    burst = bursts_wait[0];
    n_slave_beats++;

    if (beat_index == 0) begin
      burst_zero = (burst.len != 8'd0);
      if (burst.len == 8'd0) begin
        lane  = 0;
        lanes = 0;
        for (int i = 0; i < 4; i++) begin
          if (beat.strb[8*i +: 8] == 8'hFF) begin
            lane = i;
            lanes++;
          end else if (beat.strb[8*i +: 8] != 8'h00) begin
            lanes += 2;
          end
        end
        if (lanes != 1) begin
          fail($sformatf("entry write of id %0d has strobes %h", burst.id, beat.strb));
        end
        addr      = burst.addr + 40'(8 * lane);
        burst_key = {burst.id, addr};
      end else begin
        burst_key = {burst.id, burst.addr};
      end

      if (!writes_sent.exists(burst_key)) begin
        fail($sformatf("write of id %0d at %h was never pushed", burst.id, burst_key[39:0]));
      end else begin
        sent = writes_sent[burst_key];
        if (sent[64] != burst_zero) begin
          fail($sformatf("write of id %0d: zero %0d, awlen %0d", burst.id, sent[64], burst.len));
        end else if (!burst_zero && beat.data[64*lane +: 64] !== sent[63:0]) begin
          fail($sformatf("entry data of id %0d", burst.id));
        end
        writes_sent.delete(burst_key);
      end
    end

    if (burst_zero) begin
      n_slave_zero_beats++;
      if (beat.data !== '0 || beat.strb !== '1) begin
        fail($sformatf("zero burst of id %0d beat %0d not all zero", burst.id, beat_index));
      end
    end

    if (beat.last !== (beat_index == int'(burst.len))) begin
      fail($sformatf("wlast %0d at beat %0d of awlen %0d", beat.last, beat_index, burst.len));
    end

    if (beat_index == int'(burst.len)) begin
      resps_wait.push_back('{burst.id, resp_err(burst.id, burst_key[39:0], 1'b1),
                             noc_cycle + longint'($urandom_range(latency_max))});
      void'(bursts_wait.pop_front());
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endtask

  always @(posedge clk_noc) begin
    bit    quiet;
    int    pick;
    int    ready_count;
    read_t read;
    resp_t resp;

    noc_cycle++;

    // outputs of the cycle that ends here
    if (rst_noc && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)) begin
      fail("AXI valid or ready high during rst_noc");
    end

    quiet = rst_noc_n && !rst_noc;
    if (quiet && prev_quiet) begin
      if (prev_arvalid && !prev_arready && !(axi_arvalid && {axi_arid, axi_araddr} == prev_ar)) begin
        fail("AR changed or dropped before arready");
      end
      if (prev_awvalid && !prev_awready &&
          !(axi_awvalid && {axi_awid, axi_awaddr, axi_awlen} == prev_aw)) begin
        fail("AW changed or dropped before awready");
      end
      if (prev_wvalid && !prev_wready &&
          !(axi_wvalid && {axi_wdata, axi_wstrb, axi_wlast} == prev_w)) begin
        fail("W changed or dropped before wready");
      end
    end
    prev_quiet   = quiet;
    prev_arvalid = axi_arvalid;
    prev_arready = axi_arready;
    prev_ar      = {axi_arid, axi_araddr};
    prev_awvalid = axi_awvalid;
    prev_awready = axi_awready;
    prev_aw      = {axi_awid, axi_awaddr, axi_awlen};
    prev_wvalid  = axi_wvalid;
    prev_wready  = axi_wready;
    prev_w       = {axi_wdata, axi_wstrb, axi_wlast};

    if (!rst_noc_n) begin
      // The slave resets with rst_noc_n and drops every transaction
      reads_wait.delete();
      bursts_wait.delete();
      beats_wait.delete();
      resps_wait.delete();
      read_busy.delete();
      write_busy.delete();
      beat_index  = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      // handshakes
      if (axi_arvalid && axi_arready) begin
        n_slave_ar++;
        if (read_busy.exists(axi_arid)) begin
          fail($sformatf("AR id %0d reused while outstanding", axi_arid));
        end
        if (axi_araddr[4:0] != 5'd0) begin
          fail($sformatf("AR address %h not 32-byte aligned", axi_araddr));
        end
        read_busy[axi_arid] = 1'b1;
        reads_wait.push_back('{axi_arid, axi_araddr,
                               noc_cycle + longint'($urandom_range(latency_max))});
      end
      if (axi_awvalid && axi_awready) begin
        n_slave_aw++;
        if (write_busy.exists(axi_awid)) begin
          fail($sformatf("AW id %0d reused while outstanding", axi_awid));
        end
        if (axi_awlen == 8'd0 && axi_awaddr[4:0] != 5'd0) begin
          fail($sformatf("entry write address %h not 32-byte aligned", axi_awaddr));
        end
        if (axi_awlen != 8'd0 && (axi_awlen != 8'd127 || axi_awaddr[11:0] != 12'd0)) begin
          fail($sformatf("zero burst awlen %0d at %h", axi_awlen, axi_awaddr));
        end
        write_busy[axi_awid] = 1'b1;
        bursts_wait.push_back('{axi_awid, axi_awaddr, axi_awlen});
      end
      if (axi_wvalid && axi_wready) begin
        beats_wait.push_back('{axi_wdata, axi_wstrb, axi_wlast});
      end
      if (axi_rvalid && axi_rready) begin
        n_slave_r++;
        read_busy.delete(axi_rid);
      end
      if (axi_bvalid && axi_bready) begin
        n_slave_b++;
        write_busy.delete(axi_bid);
      end

      while (bursts_wait.size() > 0 && beats_wait.size() > 0) begin
        take_beat(beats_wait.pop_front());
      end

      // read data, out of order among the reads that are due
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= 1'b0;
        ready_count = 0;
        foreach (reads_wait[i]) begin
          if (reads_wait[i].due <= noc_cycle) begin
            ready_count++;
          end
        end
        if (ready_count > 0 && $urandom_range(99) >= r_gap_rate) begin
          pick = $urandom_range(ready_count - 1);
          foreach (reads_wait[i]) begin
            if (reads_wait[i].due <= noc_cycle) begin
              if (pick == 0) begin
                read = reads_wait[i];
                reads_wait.delete(i);
                axi_rvalid <= 1'b1;
                axi_rid    <= read.id;
                axi_rdata  <= read_data(read.id, read.addr);
                axi_rresp  <= {resp_err(read.id, read.addr, 1'b0), 1'($urandom_range(1))};
                break;
              end
              pick--;
            end
          end
        end
      end

      // write responses, out of order as well
      if (!axi_bvalid || axi_bready) begin
        axi_bvalid <= 1'b0;
        ready_count = 0;
        foreach (resps_wait[i]) begin
          if (resps_wait[i].due <= noc_cycle) begin
            ready_count++;
          end
        end
        if (ready_count > 0 && $urandom_range(99) >= r_gap_rate) begin
          pick = $urandom_range(ready_count - 1);
          foreach (resps_wait[i]) begin
            if (resps_wait[i].due <= noc_cycle) begin
              if (pick == 0) begin
                resp = resps_wait[i];
                resps_wait.delete(i);
                axi_bvalid <= 1'b1;
                axi_bid    <= resp.id;
                axi_bresp  <= {resp.err, 1'b0};
                break;
              end
              pick--;
            end
          end
        end
      end

      axi_arready <= ($urandom_range(99) < ar_ready_rate);
      axi_awready <= ($urandom_range(99) < aw_ready_rate);
      axi_wready  <= ($urandom_range(99) < w_ready_rate);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int phases;
  int resets_per_phase;
  int n_core_resets;
  int n_noc_resets;
  int n_both_resets;
  int n_overlap;
  int n_min_length;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_noc(input int cycles);
    repeat (cycles) @(posedge clk_noc);
  endtask

  // Waits for the port to come up after every reset has been released
  task automatic wait_up(input string what);
    int waited;
    waited = 0;
    while (axi_up !== 1'b1 && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    if (axi_up !== 1'b1) begin
      fail($sformatf("axi_up did not return after %s", what));
    end
  endtask

  // Waits until a counter moves, which marks a transfer of the chosen kind
  task automatic wait_event(input int kind);
    int start;
    int waited;
    waited = 0;
    case (kind)
      0:       start = n_ar_push;
      1:       start = n_aw_push;
      2:       start = n_r_pop;
      3:       start = n_slave_ar;
      4:       start = n_slave_zero_beats;
      default: start = n_slave_r;
    endcase
    while (waited < 4000) begin
      @(posedge clk_core);
      waited++;
      case (kind)
        0:       if (n_ar_push != start) break;
        1:       if (n_aw_push != start) break;
        2:       if (n_r_pop != start) break;
        3:       if (n_slave_ar != start) break;
        4:       if (n_slave_zero_beats > start + 40) break;
        default: if (n_slave_r != start) break;
      endcase
    end
  endtask

  function automatic realtime reset_length(input realtime period, input bit shortest);
    if (shortest) begin
      return 64.0 * period;
    end
    return real'(64 + $urandom_range(200)) * period + real'($urandom_range(999)) / 1000.0 * period;
  endfunction

  task automatic reset_core(input realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_noc(input realtime length);
    rst_noc_n = 1'b0;
    #(length);
    rst_noc_n = 1'b1;
  endtask

  task automatic one_reset(input int index);
    int      kind;
    int      flushes;
    bit      shortest;
    realtime step;
    realtime gap;
    realtime core_length;
    realtime noc_length;

    kind     = index % 4;
    shortest = ((index / 4) % 2 == 0);
    flushes  = n_flush;

    // Align to a transfer, then step through the cycles of its crossing
    wait_event((index / 2) % 6);
    step = ((kind == 1) ? noc_period : core_period) / 4.0;
    #(real'((index / 4) % 28) * step + real'($urandom_range(99)) / 100.0 * step);

    core_length = reset_length(core_period, shortest);
    noc_length  = reset_length(noc_period, shortest);
    n_min_length += int'(shortest);

    case (kind)
      0: begin
        n_core_resets++;
        reset_core(core_length);
      end
      1: begin
        n_noc_resets++;
        reset_noc(noc_length);
      end
      2: begin
        n_both_resets++;
        fork
          reset_core(core_length);
          reset_noc(noc_length);
        join
      end
      default: begin
        // the second reset lands in the handshake of the first
        n_overlap++;
        gap = real'($urandom_range(60)) * core_period;
        if ($urandom_range(1) == 1) begin
          reset_core(core_length);
          #(gap);
          reset_noc(noc_length);
        end else begin
          reset_noc(noc_length);
          #(gap);
          reset_core(core_length);
        end
      end
    endcase

    wait_up($sformatf("reset %0d of kind %0d", index, kind));
    case (kind)
      0: if (n_flush != flushes) fail("axi_flush after a core reset alone");
      1: if (n_flush != flushes + 1) fail($sformatf("%0d axi_flush pulses after a noc reset", n_flush - flushes));
      default: if (n_flush > flushes + 1) fail("more than one axi_flush after overlapping resets");
    endcase

    wait_core(20 + $urandom_range(400));
  endtask

  // Stops the traffic and checks that every transfer has finished
  task automatic drain(input int phase);
    int waited;
    traffic = 1'b0;
    waited  = 0;
    while ((ar_valid || aw_valid || reads_open.size() > 0 || writes_open.size() > 0) &&
           waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_noc(10);
    if (reads_open.size() > 0 || writes_open.size() > 0) begin
      fail($sformatf("phase %0d: %0d reads and %0d writes never answered", phase,
                     reads_open.size(), writes_open.size()));
    end
    if (reads_wait.size() > 0 || bursts_wait.size() > 0 || beats_wait.size() > 0 ||
        resps_wait.size() > 0 || axi_rvalid || axi_bvalid) begin
      fail($sformatf("phase %0d: slave still holds %0d reads, %0d bursts, %0d beats, %0d responses",
                     phase, reads_wait.size(), bursts_wait.size(), beats_wait.size(),
                     resps_wait.size()));
    end
    if (axi_arvalid || axi_awvalid || axi_wvalid) begin
      fail($sformatf("phase %0d: AXI valid high when idle", phase));
    end
  endtask

  initial begin
    int value;

    phases           = 6;
    resets_per_phase = 40;
    if ($value$plusargs("phases=%d", value)) begin
      phases = value;
    end
    if ($value$plusargs("resets=%d", value)) begin
      resets_per_phase = value;
    end

    for (int phase = 0; phase < phases; phase++) begin
      // Both resets while the clocks change
      rst_core_n = 1'b0;
      rst_noc_n  = 1'b0;
      case (phase)
        0: begin
          core_period = 925.9;
          noc_period  = 800.0;
        end
        1: begin
          core_period = 800.0;
          noc_period  = 925.9;
        end
        default: begin
          core_period = real'(300 + $urandom_range(2700)) + real'($urandom_range(99)) / 100.0;
          noc_period  = real'(300 + $urandom_range(2700)) + real'($urandom_range(99)) / 100.0;
        end
      endcase
      ar_rate       = 10 + $urandom_range(50);
      aw_rate       = 5 + $urandom_range(40);
      zero_rate     = 2 + $urandom_range(20);
      r_ready_rate  = 10 + $urandom_range(90);
      b_ready_rate  = 10 + $urandom_range(90);
      ar_ready_rate = 10 + $urandom_range(90);
      aw_ready_rate = 10 + $urandom_range(90);
      w_ready_rate  = 10 + $urandom_range(90);
      r_gap_rate    = $urandom_range(60);
      latency_max   = 1 + $urandom_range(80);
      jitter_window = 0.4 * ((core_period < noc_period) ? core_period : noc_period);
      $display("phase %0d: clk_core %0.2f ps, clk_noc %0.2f ps, latency up to %0d",
               phase, core_period, noc_period, latency_max);

      wait_core(70);
      wait_noc(70);
      fork
        begin
          #(real'($urandom_range(999)) / 1000.0 * core_period);
          rst_core_n = 1'b1;
        end
        begin
          #(real'($urandom_range(999)) / 1000.0 * noc_period);
          rst_noc_n = 1'b1;
        end
      join
      wait_up($sformatf("phase %0d start", phase));

      traffic = 1'b1;
      wait_core(300);
      for (int index = 0; index < resets_per_phase; index++) begin
        one_reset(index);
      end
      drain(phase);
    end

    $display("resets: %0d core, %0d noc, %0d both, %0d overlapping, %0d at minimum length",
             n_core_resets, n_noc_resets, n_both_resets, n_overlap, n_min_length);
    $display("core: %0d AR, %0d AW (%0d zero), %0d R (%0d errors), %0d B (%0d errors), %0d flushes",
             n_ar_push, n_aw_push, n_zero_push, n_r_pop, n_r_err, n_b_pop, n_b_err, n_flush);
    $display("synchronizers: %0d late captures", n_late);
    $display("slave: %0d AR, %0d AW, %0d W beats, %0d R, %0d B",
             n_slave_ar, n_slave_aw, n_slave_beats, n_slave_r, n_slave_b);
    if (errors == 0) begin
      $display("vmw_axi_tb: PASS");
    end else begin
      $fatal(1, "vmw_axi_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
