// ============================================================================
// vmw_alloc.sv : free ring, extent grant and AXI write requests
// ============================================================================

module vmw_alloc
  import vmw_pkg::*;
#(
  parameter int CONTEXTS = 96
) (
  input  logic                clk,
  input  logic                rst,

  // free ring push from the front end
  input  logic                fr_push_valid,
  input  logic [27:0]         fr_push_page,
  output logic                fr_full,
  output logic [8:0]          fr_count,

  // extent grant
  output logic                ext_ready,
  output logic                ext_empty,
  output logic [27:0]         ext_page,
  input  logic                ext_take,

  // write requests from the contexts
  input  logic [CONTEXTS-1:0] wr_req,
  output logic [CONTEXTS-1:0] wr_hot,
  output logic                wr_sent,
  input  logic [1:0]          wr_kind,
  input  logic                wr_zero,
  input  logic [27:0]         wr_node,
  input  logic [27:0]         wr_aux,
  input  logic [17:0]         wr_lba,

  // AXI write address and data
  output logic                aw_valid,
  input  logic                aw_ready,
  output logic [6:0]          aw_id,
  output logic [39:0]         aw_addr,
  output logic                aw_zero,
  output logic [63:0]         aw_entry,
  input  logic                axi_up,
  input  logic                axi_flush
);

  localparam int N = CONTEXTS;

  // --------------------------------------------------------------------------
  // Free ring
  // --------------------------------------------------------------------------

  logic [7:0]  head;
  logic [7:0]  tail;
  logic [8:0]  stored;
  logic        read_pend;
  logic        head_valid;
  logic [27:0] head_page;
  logic        read_issue;
  logic        ring_ce;
  logic [7:0]  ring_addr;
  logic [63:0] ring_rdata;
  logic        unused_rdata;
  logic [8:0]  count_d;

  // A push owns the port; the prefetch read takes the next free cycle.
  assign read_issue = !fr_push_valid && !head_valid && !read_pend && (stored != 9'd0);
  assign ring_ce    = fr_push_valid || read_issue;
  assign ring_addr  = fr_push_valid ? tail : head;

  vmw_sram_256x64 u_ring (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (fr_push_valid),
    .addr  (ring_addr),
    .wdata ({36'd0, fr_push_page}),
    .rdata (ring_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      head       <= '0;
      tail       <= '0;
      stored     <= '0;
      read_pend  <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (fr_push_valid) begin
        tail <= tail + 8'd1;
      end
      if (read_issue) begin
        head <= head + 8'd1;
      end
      stored    <= stored + {8'd0, fr_push_valid} - {8'd0, read_issue};
      read_pend <= read_issue;
      if (read_pend) begin
        head_valid <= 1'b1;
      end else if (ext_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pend) begin
      head_page <= ring_rdata[27:0];
    end
  end

  assign unused_rdata = ^ring_rdata[63:28];

  assign count_d = fr_count + {8'd0, fr_push_valid} - {8'd0, ext_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      fr_count <= '0;
      fr_full  <= 1'b0;
    end else begin
      fr_count <= count_d;
      fr_full  <= (count_d == 9'd256);
    end
  end

  assign ext_ready = head_valid;
  assign ext_empty = (fr_count == 9'd0);
  assign ext_page  = head_page;

  // --------------------------------------------------------------------------
  // Write arbiter
  // --------------------------------------------------------------------------

  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] x);
    logic [N-1:0] p;
    p = x;
    for (int s = 1; s < N; s = s * 2) begin
      p = p | (p << s);
    end
    return p;
  endfunction

  function automatic logic [N-1:0] first_one(input logic [N-1:0] x);
    return x & ~(prefix_or(x) << 1);
  endfunction

  function automatic logic [6:0] encode(input logic [N-1:0] hot);
    logic [6:0] idx;
    idx = '0;
    for (int c = 0; c < N; c++) begin
      idx = idx | (hot[c] ? 7'(c) : 7'd0);
    end
    return idx;
  endfunction

  logic         aw_stage;
  logic [N-1:0] aw_mask;
  logic [N-1:0] aw_req;
  logic [N-1:0] aw_high;
  logic [N-1:0] aw_grant;

  assign aw_req   = wr_req & ~(aw_stage ? wr_hot : '0);
  assign aw_high  = aw_req & aw_mask;
  assign aw_grant = (|aw_high) ? first_one(aw_high) : first_one(aw_req);
  assign aw_valid = aw_stage && axi_up;
  assign wr_sent  = aw_valid && aw_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_stage <= 1'b0;
      wr_hot   <= '0;
      aw_mask  <= '0;
    end else if (axi_flush) begin
      aw_stage <= 1'b0;
      wr_hot   <= '0;
    end else if (!aw_stage || wr_sent) begin
      aw_stage <= |aw_req;
      wr_hot   <= aw_grant;
      aw_id    <= encode(aw_grant);
      if (|aw_req) begin
        aw_mask <= prefix_or(aw_grant) & ~aw_grant;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request builder
  // --------------------------------------------------------------------------

  always_comb begin
    aw_zero = 1'b0;
    case (wr_kind)
      WR_ZERO: begin
        aw_addr  = {wr_aux, 12'd0};
        aw_entry = '0;
        aw_zero  = 1'b1;
      end
      WR_LINK: begin
        aw_addr  = {wr_node, wr_lba[17:9], 3'd0};
        aw_entry = {34'd0, wr_aux, 2'b01};
      end
      default: begin
        aw_addr  = {wr_node, wr_lba[8:0], 3'd0};
        aw_entry = wr_zero ? {62'd0, LEAF_ZERO} : {34'd0, wr_aux, LEAF_MAPPED};
      end
    endcase
  end

endmodule
