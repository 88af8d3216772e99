// ============================================================================
// vmw_rsp.sv : response FIFO with hit and completion write ports
// ============================================================================

module vmw_rsp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hit_valid,
  input  logic [127:0] hit_word,
  input  logic         cpl_valid,
  input  logic [127:0] cpl_word,
  output logic         rsp_room,
  output logic         cpl_room,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [127:0] rsp_data
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic         hit_held;
  logic [127:0] hit_data;
  logic         cpl_held;
  logic [127:0] cpl_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_held <= 1'b0;
      cpl_held <= 1'b0;
    end else begin
      hit_held <= hit_valid;
      cpl_held <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      hit_data <= hit_word;
    end
    if (cpl_valid) begin
      cpl_data <= cpl_word;
    end
  end

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------

  // Every word that arrives is written at the write pointer, the hit word
  // first. A word that goes straight to the output register also moves the
  // read pointer, so rsp_ready only steers pointers and the output register.
  logic [3:0]   wr_ptr;
  logic [3:0]   rd_ptr;
  logic [4:0]   count;
  logic [3:0]   cpl_slot;
  logic [127:0] entry [DEPTH];

  assign cpl_slot = wr_ptr + {3'd0, hit_held};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         write_hit;
    logic         write_cpl;
    logic         entry_gclk;
    logic [127:0] stored;

    assign write_hit = hit_held & (wr_ptr == e);
    assign write_cpl = cpl_held & (cpl_slot == e);

    vmw_clock_gate u_gate (
      .clk     (clk),
      .en      (write_hit | write_cpl),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      stored <= write_hit ? hit_data : cpl_data;
    end

    assign entry[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_free;
  logic         next_valid;
  logic [127:0] next_data;
  logic         out_load;

  assign out_free   = ~out_valid | rsp_ready;
  assign next_valid = (count != 5'd0) | hit_held | cpl_held;
  assign next_data  = (count != 5'd0) ? entry[rd_ptr] : hit_held ? hit_data : cpl_data;
  assign out_load   = out_free & next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr    <= '0;
      rd_ptr    <= '0;
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + {3'd0, hit_held} + {3'd0, cpl_held};
      rd_ptr <= rd_ptr + {3'd0, out_load};
      count  <= count + {4'd0, hit_held} + {4'd0, cpl_held} - {4'd0, out_load};
      if (out_free) begin
        out_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= next_data;
    end
  end

  assign rsp_valid = out_valid;
  assign rsp_data  = out_data;

  // --------------------------------------------------------------------------
  // Room flags
  // --------------------------------------------------------------------------

  // Words held or in flight: FIFO, output register, both input registers and
  // both inputs. The front end issues a page on rsp_room, one cycle after this
  // count, and a page spends cycles 1 and 2 unseen here, so pages issued
  // against a count of 8 add at most three words. A completion is picked on
  // cpl_room and driven two cycles later, so completions issued against a
  // count of 10 add at most three, with at most two pages unseen beside them.
  // Without draining, at most 15 words are held, against 16 entries and the
  // output register.
  logic [5:0] in_flight;

  assign in_flight = {1'b0, count} + {5'd0, out_valid} + {5'd0, hit_held} + {5'd0, cpl_held}
                   + {5'd0, hit_valid} + {5'd0, cpl_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_room <= 1'b0;
      cpl_room <= 1'b0;
    end else begin
      rsp_room <= in_flight <= 6'd8;
      cpl_room <= in_flight <= 6'd10;
    end
  end

endmodule
