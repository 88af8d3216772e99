// ============================================================================
// vmw_async_fifo.sv : Gray-pointer asynchronous FIFO
// ============================================================================

module vmw_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             wclear,
  input  logic             push,
  input  logic [WIDTH-1:0] wdata,
  output logic             full,

  input  logic             rclk,
  input  logic             rrst,
  input  logic             rclear,
  input  logic             pop,
  output logic [WIDTH-1:0] rdata,
  output logic             empty,

  input  logic             scan_en
);

  localparam int AW = $clog2(DEPTH);

  // Full when the write pointer is one lap ahead of the read pointer
  localparam logic [AW:0] LAP = {2'b11, {(AW - 1){1'b0}}};

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic          write;
  logic [AW:0]   wbin;
  logic [AW:0]   wbin_step;
  logic [AW:0]   wgray;
  logic [AW:0]   wgray_step;
  logic [AW:0]   rgray_seen;
  logic [AW:0]   rgray;
  logic [AW:0]   rgray_lap;

  assign write      = push & ~full;
  assign wbin_step  = wbin + 1'b1;
  assign wgray_step = wbin_step ^ (wbin_step >> 1);

  // The pointers clear on wclear alone, never on wrst. The read side may
  // still be popping when this side enters reset, and a pointer that jumps
  // back under it would look like new data. The handshake in vmw_axi raises
  // wclear only once the read side has stopped.
  always_ff @(posedge wclk) begin
    if (wclear) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (write) begin
      wbin  <= wbin_step;
      wgray <= wgray_step;
    end
  end

  vmw_sync #(
    .WIDTH (AW + 1)
  ) u_sync_rgray (
    .clk (wclk),
    .rst (wrst),
    .d   (rgray),
    .q   (rgray_seen)
  );

  // Both outcomes of a push are compared ahead, so that push only selects
  assign rgray_lap = rgray_seen ^ LAP;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      full <= 1'b1;
    end else if (wclear) begin
      full <= (rgray_lap == '0);
    end else if (write) begin
      full <= (wgray_step == rgray_lap);
    end else begin
      full <= (wgray == rgray_lap);
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] words [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic             gclk;
    logic [WIDTH-1:0] word_q;

    // The free entry at the write pointer takes wdata in every cycle in which
    // the FIFO is not full, so that the gate's enable comes from registers
    // alone and not from push, which follows an input port on the AXI side.
    // The read side never reads that entry before the pointer moves past it.
    assign load = ~full & (wbin[AW-1:0] == i[AW-1:0]);

    // The gate stays closed in reset: the words are pure data, and a word
    // that the read side has yet to pop must survive a write-side reset.
    vmw_clock_gate u_gate (
      .clk     (wclk),
      .en      (load),
      .rst     (1'b0),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= wdata;
    end

    assign words[i] = word_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic          read;
  logic [AW:0]   rbin;
  logic [AW:0]   rbin_step;
  logic [AW:0]   rgray_step;
  logic [AW:0]   wgray_seen;

  assign read       = pop & ~empty;
  assign rbin_step  = rbin + 1'b1;
  assign rgray_step = rbin_step ^ (rbin_step >> 1);

  // Cleared by rclear alone, as the write pointer
  always_ff @(posedge rclk) begin
    if (rclear) begin
      rbin  <= '0;
      rgray <= '0;
    end else if (read) begin
      rbin  <= rbin_step;
      rgray <= rgray_step;
    end
  end

  vmw_sync #(
    .WIDTH (AW + 1)
  ) u_sync_wgray (
    .clk (rclk),
    .rst (rrst),
    .d   (wgray),
    .q   (wgray_seen)
  );

  always_ff @(posedge rclk) begin
    if (rrst) begin
      empty <= 1'b1;
    end else if (rclear) begin
      empty <= (wgray_seen == '0);
    end else if (read) begin
      empty <= (rgray_step == wgray_seen);
    end else begin
      empty <= (rgray == wgray_seen);
    end
  end

  assign rdata = words[rbin[AW-1:0]];

endmodule
