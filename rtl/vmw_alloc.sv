// ============================================================================
// vmw_alloc.sv : free ring, extent grant and AXI write requests
// ============================================================================

module vmw_alloc
  import vmw_pkg::*;
#(
  parameter int CONTEXTS = 32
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
  output logic [CONTEXTS-1:0] wr_grant,
  output logic                wr_take,
  output logic [CONTEXTS-1:0] wr_hot,
  input  logic [1:0]          wr_kind,
  input  logic [27:0]         wr_node,
  input  logic [29:0]         wr_entry,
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

  // A granted context is in WRITE_WAIT at once. Its fields are selected in
  // the next cycle, and the request drives the port from a register.
  logic         aw_a_valid;
  logic         aw_stage;
  logic         aw_a_load;
  logic         aw_b_load;
  logic         aw_sent;
  logic [6:0]   aw_a_idx;
  logic [N-1:0] aw_mask;
  logic [N-1:0] aw_high;

  assign aw_valid  = aw_stage && axi_up;
  assign aw_sent   = aw_valid && aw_ready;
  assign aw_b_load = aw_a_valid && (!aw_stage || aw_sent);
  assign aw_a_load = (!aw_a_valid || aw_b_load) && !axi_flush;
  assign aw_high   = wr_req & aw_mask;
  assign wr_grant  = (|aw_high) ? first_one(aw_high) : first_one(wr_req);
  assign wr_take   = aw_a_load && (|wr_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_a_valid <= 1'b0;
      aw_stage   <= 1'b0;
      aw_mask    <= '0;
    end else if (axi_flush) begin
      aw_a_valid <= 1'b0;
      aw_stage   <= 1'b0;
    end else begin
      if (aw_a_load) begin
        aw_a_valid <= |wr_req;
        if (|wr_req) begin
          aw_mask <= prefix_or(wr_grant) & ~wr_grant;
        end
      end
      if (aw_b_load) begin
        aw_stage <= 1'b1;
      end else if (aw_sent) begin
        aw_stage <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_a_load) begin
      wr_hot   <= wr_grant;
      aw_a_idx <= encode(wr_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // During leaf creation wr_entry[29:2] is the new leaf page; for an entry
  // write it is the entry itself.
  always_ff @(posedge clk) begin
    if (aw_b_load) begin
      aw_id <= aw_a_idx;
      case (wr_kind)
        WR_ZERO: begin
          aw_addr  <= {wr_entry[29:2], 12'd0};
          aw_entry <= '0;
          aw_zero  <= 1'b1;
        end
        WR_LINK: begin
          aw_addr  <= {wr_node, wr_lba[17:9], 3'd0};
          aw_entry <= {34'd0, wr_entry[29:2], 2'b01};
          aw_zero  <= 1'b0;
        end
        default: begin
          aw_addr  <= {wr_node, wr_lba[8:0], 3'd0};
          aw_entry <= {34'd0, wr_entry};
          aw_zero  <= 1'b0;
        end
      endcase
    end
  end

endmodule
