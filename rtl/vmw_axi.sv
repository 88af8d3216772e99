// ============================================================================
// vmw_axi.sv : map-memory AXI4 port, clock crossing and reset handshake
// ============================================================================

module vmw_axi (
  // clocks, resets and test
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_noc,
  input  logic         rst_noc,
  input  logic         scan_en,

  // core side
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [6:0]   ar_id,
  input  logic [39:0]  ar_addr,
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [6:0]   aw_id,
  input  logic [39:0]  aw_addr,
  input  logic         aw_zero,
  input  logic [63:0]  aw_entry,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [6:0]   r_id,
  output logic [255:0] r_data,
  output logic         r_err,
  output logic         b_valid,
  input  logic         b_ready,
  output logic [6:0]   b_id,
  output logic         b_err,
  output logic         axi_up,
  output logic         axi_flush,

  // AXI4 master, noc side
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [6:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [6:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   axi_bresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Beats of a zero burst: one 4 KiB page of 32-byte beats
  localparam logic [7:0] ZERO_BEATS = 8'd128;

  // --------------------------------------------------------------------------
  // Crossing FIFOs
  // --------------------------------------------------------------------------

  logic         core_clear;
  logic         core_up;
  logic         noc_clear;
  logic         noc_up;

  logic         arq_push;
  logic         arq_full;
  logic         arq_pop;
  logic         arq_empty;
  logic [6:0]   arq_id;
  logic [39:0]  arq_addr;

  // Eight entries cover the pointers' trip through both synchronizers, so
  // that the read requests can leave at one a cycle.
  vmw_async_fifo #(
    .WIDTH (47),
    .DEPTH (8)
  ) u_arq (
    .wclk    (clk_core),
    .wrst    (rst_core),
    .wclear  (core_clear),
    .push    (arq_push),
    .wdata   ({ar_id, ar_addr}),
    .full    (arq_full),
    .rclk    (clk_noc),
    .rrst    (rst_noc),
    .rclear  (noc_clear),
    .pop     (arq_pop),
    .rdata   ({arq_id, arq_addr}),
    .empty   (arq_empty),
    .scan_en (scan_en)
  );

  logic         awq_push;
  logic         awq_full;
  logic         awq_pop;
  logic         awq_empty;
  logic [6:0]   awq_id;
  logic [39:0]  awq_addr;
  logic         awq_zero;
  logic [63:0]  awq_entry;

  vmw_async_fifo #(
    .WIDTH (112),
    .DEPTH (4)
  ) u_awq (
    .wclk    (clk_core),
    .wrst    (rst_core),
    .wclear  (core_clear),
    .push    (awq_push),
    .wdata   ({aw_id, aw_addr, aw_zero, aw_entry}),
    .full    (awq_full),
    .rclk    (clk_noc),
    .rrst    (rst_noc),
    .rclear  (noc_clear),
    .pop     (awq_pop),
    .rdata   ({awq_id, awq_addr, awq_zero, awq_entry}),
    .empty   (awq_empty),
    .scan_en (scan_en)
  );

  logic         rq_push;
  logic         rq_full;
  logic         rq_pop;
  logic         rq_empty;

  vmw_async_fifo #(
    .WIDTH (264),
    .DEPTH (8)
  ) u_rq (
    .wclk    (clk_noc),
    .wrst    (rst_noc),
    .wclear  (noc_clear),
    .push    (rq_push),
    .wdata   ({axi_rid, axi_rresp[1], axi_rdata}),
    .full    (rq_full),
    .rclk    (clk_core),
    .rrst    (rst_core),
    .rclear  (core_clear),
    .pop     (rq_pop),
    .rdata   ({r_id, r_err, r_data}),
    .empty   (rq_empty),
    .scan_en (scan_en)
  );

  logic         bq_push;
  logic         bq_full;
  logic         bq_pop;
  logic         bq_empty;

  vmw_async_fifo #(
    .WIDTH (8),
    .DEPTH (4)
  ) u_bq (
    .wclk    (clk_noc),
    .wrst    (rst_noc),
    .wclear  (noc_clear),
    .push    (bq_push),
    .wdata   ({axi_bid, axi_bresp[1]}),
    .full    (bq_full),
    .rclk    (clk_core),
    .rrst    (rst_core),
    .rclear  (core_clear),
    .pop     (bq_pop),
    .rdata   ({b_id, b_err}),
    .empty   (bq_empty),
    .scan_en (scan_en)
  );

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------

  // Each side raises req from its own reset until the far side acknowledges,
  // and raises ack once it has stopped, drained and cleared its halves of the
  // FIFOs for a request of the far side. A side clears its halves only while
  // the far side shows req or ack, because the far side has then stopped
  // using the FIFOs. A side comes up a few cycles after all four levels are
  // low: every far pointer changed at least one far edge before the last
  // level fell, so two synchronizer stages and the registered flags settle
  // within those cycles.

  logic       core_req;
  logic       core_ack;
  logic       core_clean;
  logic [1:0] core_settle;
  logic       noc_req;
  logic       noc_ack;
  logic       noc_clean;
  logic [1:0] noc_settle;

  logic       noc_req_seen;
  logic       noc_ack_seen;
  logic       core_req_seen;
  logic       core_ack_seen;

  vmw_sync #(
    .WIDTH (2)
  ) u_sync_noc_levels (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({noc_req, noc_ack}),
    .q   ({noc_req_seen, noc_ack_seen})
  );

  vmw_sync #(
    .WIDTH (2)
  ) u_sync_core_levels (
    .clk (clk_noc),
    .rst (rst_noc),
    .d   ({core_req, core_ack}),
    .q   ({core_req_seen, core_ack_seen})
  );

  // Core side
  logic core_quiet;
  logic core_ack_set;
  logic core_start;

  assign core_quiet   = ~core_req & ~core_ack & ~noc_req_seen & ~noc_ack_seen;
  assign core_clear   = ~core_clean & ~core_up & (noc_req_seen | noc_ack_seen) &
                        (core_req | noc_req_seen);
  assign core_ack_set = noc_req_seen & core_clean & ~core_up & ~core_ack;
  assign core_start   = core_quiet & ~core_up & (core_settle == 2'd3);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_req    <= 1'b1;
      core_ack    <= 1'b0;
      core_clean  <= 1'b0;
      core_settle <= 2'd0;
      core_up     <= 1'b0;
      axi_flush   <= 1'b0;
    end else begin
      if (core_clean & noc_ack_seen) begin
        core_req <= 1'b0;
      end

      if (~noc_req_seen) begin
        core_ack <= 1'b0;
      end else if (core_ack_set) begin
        core_ack <= 1'b1;
      end

      if (core_clear) begin
        core_clean <= 1'b1;
      end else if (core_start) begin
        core_clean <= 1'b0;
      end

      if (~core_quiet | core_up) begin
        core_settle <= 2'd0;
      end else if (core_settle != 2'd3) begin
        core_settle <= core_settle + 2'd1;
      end

      if (noc_req_seen) begin
        core_up <= 1'b0;
      end else if (core_start) begin
        core_up <= 1'b1;
      end

      // Every walk and write in flight ends when the core acknowledges a
      // map-memory reset. A core that has been reset since it was last up
      // has nothing in flight, so it acknowledges without the flush.
      axi_flush <= core_ack_set & ~core_req;
    end
  end

  // Noc side
  logic noc_drained;
  logic noc_quiet;
  logic noc_ack_set;
  logic noc_start;

  assign noc_quiet   = ~noc_req & ~noc_ack & ~core_req_seen & ~core_ack_seen;
  assign noc_clear   = ~noc_clean & ~noc_up & noc_drained & (core_req_seen | core_ack_seen) &
                       (noc_req | core_req_seen);
  assign noc_ack_set = core_req_seen & noc_clean & ~noc_up & ~noc_ack;
  assign noc_start   = noc_quiet & ~noc_up & (noc_settle == 2'd3);

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      noc_req    <= 1'b1;
      noc_ack    <= 1'b0;
      noc_clean  <= 1'b0;
      noc_settle <= 2'd0;
      noc_up     <= 1'b0;
    end else begin
      if (noc_clean & core_ack_seen) begin
        noc_req <= 1'b0;
      end

      if (~core_req_seen) begin
        noc_ack <= 1'b0;
      end else if (noc_ack_set) begin
        noc_ack <= 1'b1;
      end

      if (noc_clear) begin
        noc_clean <= 1'b1;
      end else if (noc_start) begin
        noc_clean <= 1'b0;
      end

      if (~noc_quiet | noc_up) begin
        noc_settle <= 2'd0;
      end else if (noc_settle != 2'd3) begin
        noc_settle <= noc_settle + 2'd1;
      end

      if (core_req_seen) begin
        noc_up <= 1'b0;
      end else if (noc_start) begin
        noc_up <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side ports
  // --------------------------------------------------------------------------

  assign axi_up   = core_up;
  assign ar_ready = ~rst_core & core_up & ~arq_full;
  assign aw_ready = ~rst_core & core_up & ~awq_full;
  assign r_valid  = ~rst_core & core_up & ~rq_empty;
  assign b_valid  = ~rst_core & core_up & ~bq_empty;

  assign arq_push = ar_valid & ar_ready;
  assign awq_push = aw_valid & aw_ready;
  assign rq_pop   = r_valid & r_ready;
  assign bq_pop   = b_valid & b_ready;

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  logic       arvalid_q;
  logic [7:0] reads_out;
  logic [7:0] reads_up;
  logic [7:0] reads_down;
  logic       ar_done;
  logic       r_done;

  assign arq_pop = noc_up & ~arq_empty & (~arvalid_q | axi_arready) & (reads_out != 8'hFF);

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      arvalid_q <= 1'b0;
    end else if (arq_pop) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  // The address registers load behind a clock gate, so that the pop, which
  // depends on axi_arready, drives one gate instead of every register.
  logic ar_gclk;

  vmw_clock_gate u_ar_gate (
    .clk     (clk_noc),
    .en      (arq_pop),
    .rst     (rst_noc),
    .scan_en (scan_en),
    .gclk    (ar_gclk)
  );

  always_ff @(posedge ar_gclk) begin
    axi_arid   <= arq_id;
    axi_araddr <= arq_addr;
  end

  assign axi_arvalid = arvalid_q & ~rst_noc;

  // Outstanding reads
  assign ar_done = arvalid_q & axi_arready;
  assign r_done  = axi_rvalid & axi_rready;

  // Both steps are formed ahead, so that the handshakes only select
  assign reads_up   = reads_out + 8'd1;
  assign reads_down = reads_out - 8'd1;

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      reads_out <= 8'd0;
    end else if (ar_done & ~r_done) begin
      reads_out <= reads_up;
    end else if (~ar_done & r_done) begin
      reads_out <= reads_down;
    end
  end

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------

  logic       awvalid_q;
  logic       wvalid_q;
  logic [7:0] zero_left;
  logic [7:0] zero_next;
  logic       aw_free;
  logic       w_free;
  logic       zero_beat;
  logic       entry_beat;
  logic [7:0] writes_out;
  logic [7:0] writes_up;
  logic [7:0] writes_down;
  logic       aw_done;
  logic       b_done;

  assign aw_free    = ~awvalid_q | axi_awready;
  assign w_free     = ~wvalid_q | axi_wready;
  assign awq_pop    = noc_up & ~awq_empty & aw_free & w_free & (zero_left == 8'd0) &
                      (writes_out != 8'hFF);
  assign entry_beat = awq_pop & ~awq_zero;
  assign zero_beat  = (zero_left != 8'd0) & w_free;

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      awvalid_q <= 1'b0;
    end else if (awq_pop) begin
      awvalid_q <= 1'b1;
    end else if (axi_awready) begin
      awvalid_q <= 1'b0;
    end
  end

  // An entry write is one beat at the 32-byte line; a zero burst covers the
  // page at the given address.
  logic aw_gclk;

  vmw_clock_gate u_aw_gate (
    .clk     (clk_noc),
    .en      (awq_pop),
    .rst     (rst_noc),
    .scan_en (scan_en),
    .gclk    (aw_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    axi_awid <= awq_id;
    if (awq_zero) begin
      axi_awaddr <= awq_addr;
      axi_awlen  <= ZERO_BEATS - 8'd1;
    end else begin
      axi_awaddr <= {awq_addr[39:5], 5'd0};
      axi_awlen  <= 8'd0;
    end
  end

  assign axi_awvalid = awvalid_q & ~rst_noc;

  // Zero burst generator
  assign zero_next = zero_left - 8'd1;

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      zero_left <= 8'd0;
    end else if (awq_pop & awq_zero) begin
      zero_left <= ZERO_BEATS;
    end else if (zero_beat) begin
      zero_left <= zero_next;
    end
  end

  // Write data register
  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      wvalid_q <= 1'b0;
    end else if (entry_beat | zero_beat) begin
      wvalid_q <= 1'b1;
    end else if (axi_wready) begin
      wvalid_q <= 1'b0;
    end
  end

  // The generator and an entry write never load in the same cycle: an entry
  // is popped only while no zero beats are left.
  logic w_gclk;

  vmw_clock_gate u_w_gate (
    .clk     (clk_noc),
    .en      (entry_beat | zero_beat),
    .rst     (rst_noc),
    .scan_en (scan_en),
    .gclk    (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    if (zero_left == 8'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (awq_addr[4:3] == lane[1:0]) begin
          axi_wdata[64*lane +: 64] <= awq_entry;
          axi_wstrb[8*lane +: 8]   <= 8'hFF;
        end else begin
          axi_wdata[64*lane +: 64] <= 64'd0;
          axi_wstrb[8*lane +: 8]   <= 8'h00;
        end
      end
      axi_wlast <= 1'b1;
    end else begin
      axi_wdata <= '0;
      axi_wstrb <= '1;
      axi_wlast <= (zero_left == 8'd1);
    end
  end

  assign axi_wvalid = wvalid_q & ~rst_noc;

  // Outstanding writes
  assign aw_done = awvalid_q & axi_awready;
  assign b_done  = axi_bvalid & axi_bready;

  assign writes_up   = writes_out + 8'd1;
  assign writes_down = writes_out - 8'd1;

  always_ff @(posedge clk_noc) begin
    if (rst_noc) begin
      writes_out <= 8'd0;
    end else if (aw_done & ~b_done) begin
      writes_out <= writes_up;
    end else if (~aw_done & b_done) begin
      writes_out <= writes_down;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Outside normal operation the responses still outstanding are taken and
  // dropped, so that a core reset can wait for all of them.
  assign axi_rready = ~rst_noc & (~noc_up | ~rq_full);
  assign axi_bready = ~rst_noc & (~noc_up | ~bq_full);

  assign rq_push = noc_up & axi_rvalid & axi_rready;
  assign bq_push = noc_up & axi_bvalid & axi_bready;

  // Nothing of the noc side is in flight
  assign noc_drained = ~arvalid_q & ~awvalid_q & ~wvalid_q & (zero_left == 8'd0) &
                       (reads_out == 8'd0) & (writes_out == 8'd0);

endmodule
