// ============================================================================
// vmw_cache.sv : map cache, 4 banks by 4 ways, with fill queue
// ============================================================================

module vmw_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         fill_claim,
  input  logic         lk1_valid,
  input  logic [1:0]   lk1_bank,
  input  logic [7:0]   lk1_set,
  input  logic [7:0]   lk2_vol,
  input  logic [21:0]  lk2_tag,
  input  logic [3:0]   lk3_gen,
  output logic         lk3_hit,
  output logic [63:0]  lk3_entry,
  output logic [27:0]  lk3_leaf,
  output logic         lk3_perr,
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic         cq_fill,
  input  logic [6:0]   cq_ctx,
  input  logic [7:0]   cq_vol,
  input  logic [31:0]  cq_lba,
  input  logic [3:0]   cq_gen,
  input  logic [27:0]  cq_leaf,
  input  logic [255:0] cq_line,
  output logic         cq_done_valid,
  output logic [6:0]   cq_done_ctx,
  input  logic         sweep_start,
  output logic         sweep_busy,
  output logic         cache_idle
);

  localparam int QDEPTH = 8;
  localparam int QBITS  = $clog2(QDEPTH);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_READ,
    ST_GAP,
    ST_WRITE,
    ST_SWEEP
  } state_t;

  // --------------------------------------------------------------------------
  // Fill and update queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic         fill;
    logic [6:0]   ctx;
    logic [7:0]   vol;
    logic [31:0]  lba;
    logic [3:0]   gen;
    logic [27:0]  leaf;
    logic [255:0] line;
  } queue_entry_t;

  queue_entry_t queue [QDEPTH];
  queue_entry_t head;
  queue_entry_t push_entry;
  logic [QBITS-1:0] q_wr;
  logic [QBITS-1:0] q_rd;
  logic [QBITS:0]   q_count;
  logic [QBITS:0]   q_count_next;
  logic             q_pop;

  state_t state;
  state_t state_next;

  assign push_entry = '{fill: cq_fill, ctx: cq_ctx, vol: cq_vol, lba: cq_lba, gen: cq_gen,
                        leaf: cq_leaf, line: cq_line};

  // Every cq_valid is taken. cq_ready stays high only while QDEPTH - 2
  // entries or fewer are held, so a push made in the cycle after cq_ready
  // falls, by a pusher that sees it one cycle late, still finds a free entry.
  // The queue holds a burst of leaf beats, each of which would otherwise
  // stop the read return path while it waits.
  for (genvar q = 0; q < QDEPTH; q++) begin : g_queue
    logic queue_gclk;

    vmw_clock_gate u_gate (
      .clk     (clk),
      .en      (cq_valid & (q_wr == q)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (queue_gclk)
    );

    queue_entry_t stored;

    always_ff @(posedge queue_gclk) begin
      stored <= push_entry;
    end

    assign queue[q] = stored;
  end

  assign q_pop        = state == ST_WRITE;
  assign q_count_next = q_count + (QBITS + 1)'(cq_valid) - (QBITS + 1)'(q_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_wr     <= '0;
      q_rd     <= '0;
      q_count  <= '0;
      cq_ready <= 1'b0;
    end else begin
      q_wr     <= q_wr + QBITS'(cq_valid);
      q_rd     <= q_rd + QBITS'(q_pop);
      q_count  <= q_count_next;
      cq_ready <= q_count_next <= (QBITS + 1)'(QDEPTH - 2);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing of fills, updates and the sweep
  // --------------------------------------------------------------------------

  logic       sweep_wait;
  logic       sweep_request;
  logic [7:0] sweep_set;
  logic       sweep_last;

  assign sweep_request = sweep_wait | sweep_start;

  assign sweep_last = (state == ST_SWEEP) & (sweep_set == 8'hff);

  always_comb begin
    state_next = state;
    case (state)
      ST_IDLE: begin
        if (sweep_request) begin
          state_next = ST_SWEEP;
        end else if ((q_count != '0) | cq_valid) begin
          state_next = ST_READ;
        end
      end
      ST_READ: begin
        state_next = ST_GAP;
      end
      ST_GAP: begin
        state_next = ST_WRITE;
      end
      ST_WRITE: begin
        if (sweep_request) begin
          state_next = ST_SWEEP;
        end else if ((q_count > (QBITS + 1)'(1)) | cq_valid) begin
          state_next = ST_READ;
        end else begin
          state_next = ST_IDLE;
        end
      end
      ST_SWEEP: begin
        if (sweep_last) begin
          state_next = ST_IDLE;
        end
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= ST_IDLE;
      fill_claim <= 1'b0;
      sweep_wait <= 1'b0;
      sweep_busy <= 1'b0;
      sweep_set  <= '0;
    end else begin
      state      <= state_next;
      fill_claim <= (state_next == ST_READ) | (state_next == ST_WRITE) | (state_next == ST_SWEEP);
      sweep_wait <= sweep_request & (state_next != ST_SWEEP);
      if (sweep_start) begin
        sweep_busy <= 1'b1;
      end else if (sweep_last) begin
        sweep_busy <= 1'b0;
      end
      if (state == ST_SWEEP) begin
        sweep_set <= sweep_set + 8'd1;
      end else begin
        sweep_set <= '0;
      end
    end
  end

  assign cache_idle = (state == ST_IDLE) & (q_count == '0);

  // Head entry, held from the read to the write. An entry pushed in the
  // same cycle is not stored yet, so the only one left is taken from the push.
  always_ff @(posedge clk) begin
    if (state_next == ST_READ) begin
      head <= (q_count == (QBITS + 1)'(q_pop)) ? push_entry : queue[q_rd + QBITS'(q_pop)];
    end
  end

  // Done one cycle after the write edge
  logic       written;
  logic [6:0] written_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      written       <= 1'b0;
      cq_done_valid <= 1'b0;
    end else begin
      written       <= state == ST_WRITE;
      cq_done_valid <= written;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_WRITE) begin
      written_ctx <= head.ctx;
    end
    cq_done_ctx <= written_ctx;
  end

  // --------------------------------------------------------------------------
  // Words to write, one per bank
  // --------------------------------------------------------------------------

  logic [127:0] bank_word [4];

  for (genvar b = 0; b < 4; b++) begin : g_word
    logic [125:0] fields;

    // Every bank takes lane b of the line, for fills and updates alike.
    assign fields       = {head.leaf, head.line[64*b +: 64], head.lba[31:10], head.vol, head.gen};
    assign bank_word[b] = {^fields, fields, 1'b1};
  end

  // --------------------------------------------------------------------------
  // Macros and the compare beside each
  // --------------------------------------------------------------------------

  logic [7:0]   cmp_vol;
  logic [21:0]  cmp_tag;
  logic [7:0]   macro_set;
  logic         macro_write;
  logic [15:0]  macro_ce;
  logic [127:0] bank_wdata [4];
  logic [127:0] rdata [4][4];
  logic [3:0]   write_way;
  logic [3:0]   write_bank;
  logic [15:0]  match;

  // In the gap cycle of a fill the compare takes the queue head.
  assign cmp_vol     = (state == ST_GAP) ? head.vol : lk2_vol;
  assign cmp_tag     = (state == ST_GAP) ? head.lba[31:10] : lk2_tag;
  assign macro_set   = (state == ST_SWEEP) ? sweep_set : fill_claim ? head.lba[9:2] : lk1_set;
  assign macro_write = (state == ST_WRITE) | (state == ST_SWEEP);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_wdata[b] = (state == ST_SWEEP) ? 128'd0 : bank_word[b];

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign macro_ce[4*b+w] = (lk1_valid & ~fill_claim & (lk1_bank == b))
                             | (state == ST_READ)
                             | (state == ST_SWEEP)
                             | ((state == ST_WRITE) & write_bank[b] & write_way[w]);

      assign match[4*b+w] = rdata[b][w][0]
                          & (rdata[b][w][12:5] == cmp_vol)
                          & (rdata[b][w][34:13] == cmp_tag);
    end
  end

  vmw_sram_256x128 u_bank0_way0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[0]),
    .rdata (rdata[0][0])
  );

  vmw_sram_256x128 u_bank0_way1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[0]),
    .rdata (rdata[0][1])
  );

  vmw_sram_256x128 u_bank0_way2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[0]),
    .rdata (rdata[0][2])
  );

  vmw_sram_256x128 u_bank0_way3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[0]),
    .rdata (rdata[0][3])
  );

  vmw_sram_256x128 u_bank1_way0 (
    .clk   (clk),
    .ce    (macro_ce[4]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[1]),
    .rdata (rdata[1][0])
  );

  vmw_sram_256x128 u_bank1_way1 (
    .clk   (clk),
    .ce    (macro_ce[5]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[1]),
    .rdata (rdata[1][1])
  );

  vmw_sram_256x128 u_bank1_way2 (
    .clk   (clk),
    .ce    (macro_ce[6]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[1]),
    .rdata (rdata[1][2])
  );

  vmw_sram_256x128 u_bank1_way3 (
    .clk   (clk),
    .ce    (macro_ce[7]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[1]),
    .rdata (rdata[1][3])
  );

  vmw_sram_256x128 u_bank2_way0 (
    .clk   (clk),
    .ce    (macro_ce[8]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[2]),
    .rdata (rdata[2][0])
  );

  vmw_sram_256x128 u_bank2_way1 (
    .clk   (clk),
    .ce    (macro_ce[9]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[2]),
    .rdata (rdata[2][1])
  );

  vmw_sram_256x128 u_bank2_way2 (
    .clk   (clk),
    .ce    (macro_ce[10]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[2]),
    .rdata (rdata[2][2])
  );

  vmw_sram_256x128 u_bank2_way3 (
    .clk   (clk),
    .ce    (macro_ce[11]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[2]),
    .rdata (rdata[2][3])
  );

  vmw_sram_256x128 u_bank3_way0 (
    .clk   (clk),
    .ce    (macro_ce[12]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[3]),
    .rdata (rdata[3][0])
  );

  vmw_sram_256x128 u_bank3_way1 (
    .clk   (clk),
    .ce    (macro_ce[13]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[3]),
    .rdata (rdata[3][1])
  );

  vmw_sram_256x128 u_bank3_way2 (
    .clk   (clk),
    .ce    (macro_ce[14]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[3]),
    .rdata (rdata[3][2])
  );

  vmw_sram_256x128 u_bank3_way3 (
    .clk   (clk),
    .ce    (macro_ce[15]),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (bank_wdata[3]),
    .rdata (rdata[3][3])
  );

  // --------------------------------------------------------------------------
  // Lookup, cycle 2: bank select and parity per way
  // --------------------------------------------------------------------------

  logic        lk2_valid;
  logic [1:0]  lk2_bank;
  logic [1:0]  lk3_bank;
  logic [15:0] match_q;
  logic [3:0]  empty0_q;
  logic [3:0]  par_bad_q;
  logic [3:0]  gen_q   [4];
  logic [63:0] entry_q [4];
  logic [27:0] leaf_q  [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      lk2_valid <= 1'b0;
    end else begin
      lk2_valid <= lk1_valid & ~fill_claim;
    end
  end

  always_ff @(posedge clk) begin
    lk2_bank <= lk1_bank;
    lk3_bank <= lk2_bank;
    match_q  <= match;
    for (int w = 0; w < 4; w++) begin
      empty0_q[w] <= ~rdata[0][w][0];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_select
    logic [127:1] word;

    assign word = rdata[lk2_bank][w][127:1];

    always_ff @(posedge clk) begin
      if (lk2_valid) begin
        par_bad_q[w] <= ^word[127:1];
        gen_q[w]     <= word[4:1];
        entry_q[w]   <= word[98:35];
        leaf_q[w]    <= word[126:99];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup, cycle 3: way select and generation compare
  // --------------------------------------------------------------------------

  logic [3:0] way_match;
  logic [3:0] way_hit;

  always_comb begin
    lk3_entry = '0;
    lk3_leaf  = '0;
    for (int w = 0; w < 4; w++) begin
      way_match[w] = match_q[4*lk3_bank+w];
      way_hit[w]   = way_match[w] & ~par_bad_q[w] & (gen_q[w] == lk3_gen);
      lk3_entry    = lk3_entry | ({64{way_hit[w]}} & entry_q[w]);
      lk3_leaf     = lk3_leaf | ({28{way_hit[w]}} & leaf_q[w]);
    end
  end

  assign lk3_hit  = |way_hit;
  assign lk3_perr = |(way_match & par_bad_q);

  // --------------------------------------------------------------------------
  // Way choice for a fill or update
  // --------------------------------------------------------------------------

  logic [3:0] held;
  logic [1:0] victim;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      held[w] = match_q[w] | match_q[4+w] | match_q[8+w] | match_q[12+w];
    end
  end

  // Way holding the line, else the first invalid way of bank 0, else the victim
  always_comb begin
    write_way = '0;
    if (held != 4'd0) begin
      write_way = held & ~(held - 4'd1);
    end else if (empty0_q != 4'd0) begin
      write_way = empty0_q & ~(empty0_q - 4'd1);
    end else begin
      write_way[victim] = 1'b1;
    end
  end

  // A fill writes every bank; an update only the bank of its page, and only
  // when the line is held.
  always_comb begin
    write_bank = '0;
    if (head.fill) begin
      write_bank = 4'b1111;
    end else if (held != 4'd0) begin
      write_bank[head.lba[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
    end else if ((state == ST_WRITE) & head.fill & (held == 4'd0) & (empty0_q == 4'd0)) begin
      victim <= victim + 2'd1;
    end
  end

endmodule
