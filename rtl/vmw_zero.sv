// ============================================================================
// vmw_zero.sv : zero detector and verdict store
// ============================================================================

module vmw_zero (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] st1_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  st1_side,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         zv_valid,
  output logic [7:0]   zv_tag,
  output logic [8:0]   zv_index,
  output logic         zv_zero,
  input  logic         zv_pop,
  input  logic [7:0]   own_tag,
  output logic         own_held
);

  localparam int RUNS  = 32;
  localparam int WORDS = 16;

  // --------------------------------------------------------------------------
  // Beat OR, first half: 16 groups of 32 bits
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_start;
  logic        beat_end;
  logic [7:0]  beat_tag;
  logic [8:0]  beat_index;
  logic [15:0] beat_or;

  // Beats seen while rst is high never reach the page logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= st1_side[0];
    end
  end

  always_ff @(posedge clk) begin
    beat_start <= st1_side[1];
    beat_end   <= st1_side[2];
    beat_tag   <= st1_side[10:3];
    beat_index <= st1_side[19:11];
    for (int g = 0; g < 16; g++) begin
      beat_or[g] <= |st1_data[32*g +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Beat OR, second half, and page accumulation
  // --------------------------------------------------------------------------

  logic       page_open;
  logic       page_nonzero;
  logic [7:0] page_tag;
  logic [8:0] page_index;
  logic       take_beat;
  logic       take_end;
  logic       acc_nonzero;

  // After a reset page_open is low, so beats are dropped until a start of page.
  assign take_beat   = beat_valid & (beat_start | page_open);
  assign take_end    = take_beat & beat_end;
  assign acc_nonzero = (|beat_or) | (page_nonzero & ~beat_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      page_open <= 1'b0;
    end else if (take_beat) begin
      page_open <= ~beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      page_nonzero <= acc_nonzero;
    end
    if (beat_valid & beat_start) begin
      page_tag   <= beat_tag;
      page_index <= beat_index;
    end
  end

  // Verdict register
  logic       vd_valid;
  logic [7:0] vd_tag;
  logic [8:0] vd_index;
  logic       vd_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= take_end;
    end
  end

  always_ff @(posedge clk) begin
    vd_tag   <= beat_start ? beat_tag : page_tag;
    vd_index <= beat_start ? beat_index : page_index;
    vd_zero  <= ~acc_nonzero;
  end

  // --------------------------------------------------------------------------
  // Verdict store: run FIFO and circular zero bits
  // --------------------------------------------------------------------------

  logic [8:0] bit_wr;
  logic [8:0] bit_rd;
  logic [9:0] bit_count;
  logic [4:0] run_wr;
  logic [4:0] run_rd;
  logic [4:0] run_newest;
  logic [5:0] run_count;
  logic [7:0] last_tag;
  logic [9:0] last_next;

  logic [7:0] run_tag   [RUNS];
  logic [8:0] run_first [RUNS];
  logic [9:0] run_len   [RUNS];
  logic [31:0] zero_bits [WORDS];
  logic [RUNS-1:0] run_own;

  logic extend;
  logic open;
  logic store;
  logic pop;
  logic retire;

  assign run_newest = run_wr - 5'd1;

  // A verdict beyond 512 pages or 32 runs is dropped.
  assign extend = vd_valid & ~bit_count[9] & (run_count != 6'd0) & (vd_tag == last_tag) & ({1'b0, vd_index} == last_next);
  assign open   = vd_valid & ~bit_count[9] & ~extend & ~run_count[5];
  assign store  = extend | open;
  assign pop    = zv_pop & zv_valid;

  // The head run stays when its last page leaves as the same run grows.
  assign retire = pop & (run_len[run_rd] == 10'd1) & ~(extend & (run_count == 6'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      bit_wr    <= '0;
      bit_rd    <= '0;
      bit_count <= '0;
      run_wr    <= '0;
      run_rd    <= '0;
      run_count <= '0;
    end else begin
      bit_wr    <= bit_wr + {8'd0, store};
      bit_rd    <= bit_rd + {8'd0, pop};
      bit_count <= bit_count + {9'd0, store} - {9'd0, pop};
      run_wr    <= run_wr + {4'd0, open};
      run_rd    <= run_rd + {4'd0, retire};
      run_count <= run_count + {5'd0, open} - {5'd0, retire};
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      last_tag  <= vd_tag;
      last_next <= {1'b0, vd_index} + 10'd1;
    end else if (extend) begin
      last_next <= last_next + 10'd1;
    end
  end

  // Run entries
  for (genvar r = 0; r < RUNS; r++) begin : g_run
    logic run_open;
    logic run_grow;
    logic run_take;
    logic run_gclk;

    assign run_open = open & (run_wr == r);
    assign run_grow = extend & (run_newest == r);
    assign run_take = pop & (run_rd == r);

    logic run_retire;

    assign run_retire = retire & (run_rd == r);

    vmw_clock_gate u_gate (
      .clk     (clk),
      .en      (run_open | run_grow | run_take),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (run_gclk)
    );

    logic [7:0] tag;
    logic [8:0] first;
    logic [9:0] len;

    always_ff @(posedge run_gclk) begin
      if (run_open) begin
        tag   <= vd_tag;
        first <= vd_index;
        len   <= 10'd1;
      end else begin
        first <= first + {8'd0, run_take};
        len   <= len + {9'd0, run_grow} - {9'd0, run_take};
      end
    end

    // Run in the store
    logic held;

    always_ff @(posedge run_gclk) begin
      if (rst) begin
        held <= 1'b0;
      end else if (run_open) begin
        held <= 1'b1;
      end else if (run_retire) begin
        held <= 1'b0;
      end
    end

    assign run_tag[r]   = tag;
    assign run_first[r] = first;
    assign run_len[r]   = len;
    assign run_own[r]   = held & (tag == own_tag);
  end

  // Zero bits, one clock gate per 32-bit word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_gclk;

    vmw_clock_gate u_gate (
      .clk     (clk),
      .en      (store & (bit_wr[8:5] == w)),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (word_gclk)
    );

    logic [31:0] bits;

    always_ff @(posedge word_gclk) begin
      for (int b = 0; b < 32; b++) begin
        if (bit_wr[4:0] == 5'(b)) begin
          bits[b] <= vd_zero;
        end
      end
    end

    assign zero_bits[w] = bits;
  end

  // --------------------------------------------------------------------------
  // Oldest verdict
  // --------------------------------------------------------------------------

  assign zv_valid = run_count != 6'd0;
  assign zv_tag   = run_tag[run_rd];
  assign zv_index = run_first[run_rd];
  assign zv_zero  = zero_bits[bit_rd[8:5]][bit_rd[4:0]];

  // Some run in the store carries the waiting page's tag
  assign own_held = |run_own;

endmodule
