// ============================================================================
// tb_zero.sv : pass-through and zero detector testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_zero;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic [511:0] pt_in_data = '0;
  logic [63:0]  pt_in_side = '0;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_side;
  logic [511:0] st1_data;
  logic [63:0]  st1_side;
  logic         zv_valid;
  logic [7:0]   zv_tag;
  logic [8:0]   zv_index;
  logic         zv_zero;
  logic         zv_pop = 1'b0;
  logic [7:0]   own_tag = '0;
  logic         own_held;

  vmw_pass u_pass (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side),
    .st1_data    (st1_data),
    .st1_side    (st1_side)
  );

  vmw_zero u_zero (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .st1_data (st1_data),
    .st1_side (st1_side),
    .zv_valid (zv_valid),
    .zv_tag   (zv_tag),
    .zv_index (zv_index),
    .zv_zero  (zv_zero),
    .zv_pop   (zv_pop),
    .own_tag  (own_tag),
    .own_held (own_held)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("check failed: %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Pass-through: every bit delayed by exactly two cycles
  // --------------------------------------------------------------------------

  logic [575:0] sent[$];
  bit           pass_on = 1'b0;
  int           pass_checked = 0;

  always @(posedge clk) begin
    if (pass_on) begin
      sent.push_back({pt_in_side, pt_in_data});
      if (sent.size() > 3) begin
        void'(sent.pop_front());
      end
    end
  end

  // Between edges: output against the input of two edges back
  always @(negedge clk) begin
    if (pass_on && sent.size() >= 3) begin
      check({pt_out_side, pt_out_data} === sent[sent.size() - 2], "pt_out is pt_in of two cycles before");
      check({st1_side, st1_data} === sent[sent.size() - 1], "st1 is pt_in of one cycle before");
      pass_checked++;
    end
  end

  function automatic logic [511:0] random_data();
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = $urandom();
    end
    return d;
  endfunction

  // --------------------------------------------------------------------------
  // Verdict model: runs of (tag, first index, count), 512 pages, 32 runs
  // --------------------------------------------------------------------------

  typedef struct {
    logic [7:0] tag;
    int         first;
    int         count;
  } run_t;

  run_t run_q[$];
  bit   zero_q[$];

  function automatic void model_add(input logic [7:0] tag, input int index, input bit zero);
    if (zero_q.size() >= 512) begin
      return;
    end
    if (run_q.size() != 0 && run_q[run_q.size() - 1].tag == tag
        && run_q[run_q.size() - 1].first + run_q[run_q.size() - 1].count == index) begin
      run_q[run_q.size() - 1].count++;
      zero_q.push_back(zero);
    end else if (run_q.size() < 32) begin
      run_q.push_back('{tag: tag, first: index, count: 1});
      zero_q.push_back(zero);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // One page of beats; a zero page holds only zero data, else one bit is set
  task automatic send_page(input logic [7:0] tag, input logic [8:0] index, input bit zero,
                           input int beats = 64, input bit record = 1'b1);
    int hot_beat;
    int hot_bit;
    hot_beat = $urandom_range(beats - 1);
    hot_bit  = $urandom_range(511);
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      pt_in_data = '0;
      if (!zero && b == hot_beat) begin
        pt_in_data[hot_bit] = 1'b1;
      end
      pt_in_side        = {$urandom(), 12'd0, index, tag, 3'b000};
      pt_in_side[0]     = 1'b1;
      pt_in_side[1]     = b == 0;
      pt_in_side[2]     = b == beats - 1;
    end
    @(negedge clk);
    pt_in_side[0] = 1'b0;
    pt_in_data    = random_data();
    if (record) begin
      model_add(tag, index, zero);
    end
  endtask

  // The store reports a held tag for each run in it, and for no other
  task automatic check_own_held(input string what);
    bit held;
    for (int t = 0; t < 256; t += 17) begin
      own_tag = 8'(t);
      held = 1'b0;
      foreach (run_q[i]) begin
        if (run_q[i].tag == 8'(t)) held = 1'b1;
      end
      #0.01;
      check(own_held == held, $sformatf("%s: tag %h held %b, expected %b", what, t, own_held, held));
    end
    own_tag = run_q[0].tag;
    #0.01;
    check(own_held, $sformatf("%s: head tag %h not reported held", what, run_q[0].tag));
  endtask

  // Drains the store and compares every verdict with the model
  task automatic drain_and_compare(input string what);
    int n = 0;
    repeat (8) @(negedge clk);
    while (zero_q.size() != 0) begin
      @(negedge clk);
      check(zv_valid, $sformatf("%s: verdict %0d present", what, n));
      check(zv_tag == run_q[0].tag && zv_index == 9'(run_q[0].first) && zv_zero == zero_q[0],
            $sformatf("%s: verdict %0d is %h/%0d/%0d, expected %h/%0d/%0d", what, n, zv_tag, zv_index, zv_zero,
                      run_q[0].tag, run_q[0].first, zero_q[0]));
      check_own_held(what);
      zv_pop = 1'b1;
      @(negedge clk);
      zv_pop = 1'b0;
      void'(zero_q.pop_front());
      run_q[0].first++;
      run_q[0].count--;
      if (run_q[0].count == 0) begin
        void'(run_q.pop_front());
      end
      n++;
    end
    @(negedge clk);
    check(!zv_valid, $sformatf("%s: store empty after %0d verdicts", what, n));
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst = 1'b0;
    pass_on = 1'b1;

    // Pass-through with random data and sideband
    repeat (200) begin
      @(negedge clk);
      pt_in_data = random_data();
      pt_in_side = {$urandom(), $urandom()};
      pt_in_side[0] = 1'b0;
    end

    // Four pages of one write, one run
    send_page(8'h11, 9'd0, 1'b1);
    send_page(8'h11, 9'd1, 1'b0);
    send_page(8'h11, 9'd2, 1'b1);
    send_page(8'h11, 9'd3, 1'b0);
    check(run_q.size() == 1, "model holds one run");
    drain_and_compare("one write");

    // Nonzero data in each of the 16 groups of the beat
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 4; b++) begin
        @(negedge clk);
        pt_in_data = '0;
        if (b == 2) begin
          pt_in_data[32 * g + $urandom_range(31)] = 1'b1;
        end
        pt_in_side    = {44'd0, 9'(g), 8'h22, 3'b000};
        pt_in_side[0] = 1'b1;
        pt_in_side[1] = b == 0;
        pt_in_side[2] = b == 3;
      end
      model_add(8'h22, g, 1'b0);
    end
    @(negedge clk);
    pt_in_side[0] = 1'b0;
    drain_and_compare("each group");

    // Pops while verdicts still arrive
    fork
      begin
        for (int p = 0; p < 12; p++) begin
          send_page(8'h33, 9'(p), p % 3 == 0);
        end
      end
      begin
        repeat (200) @(negedge clk);
        while (zv_valid && zero_q.size() > 2) begin
          check(zv_tag == run_q[0].tag && zv_index == 9'(run_q[0].first) && zv_zero == zero_q[0],
                "verdict while pages arrive");
          zv_pop = 1'b1;
          @(negedge clk);
          zv_pop = 1'b0;
          void'(zero_q.pop_front());
          run_q[0].first++;
          run_q[0].count--;
          if (run_q[0].count == 0) begin
            void'(run_q.pop_front());
          end
          repeat (40) @(negedge clk);
        end
      end
    join
    drain_and_compare("pops during arrival");

    // Runs: a gap in the index or a new tag starts a run
    send_page(8'h44, 9'd0, 1'b1, 4);
    send_page(8'h44, 9'd1, 1'b0, 4);
    send_page(8'h44, 9'd5, 1'b1, 4);
    send_page(8'h45, 9'd6, 1'b0, 4);
    send_page(8'h45, 9'd7, 1'b1, 4);
    check(run_q.size() == 3, "model holds three runs");
    drain_and_compare("runs");

    // 33 single-page writes: the 33rd run is dropped
    for (int t = 0; t < 33; t++) begin
      send_page(8'(t), 9'd0, t % 2 == 0, 2);
    end
    check(run_q.size() == 32, "model keeps 32 runs");
    drain_and_compare("run limit");

    // 520 pages: the last 8 are dropped
    for (int p = 0; p < 520; p++) begin
      send_page(8'(8'h50 + p / 256), 9'(p % 256), $urandom_range(1) == 1, 2);
    end
    check(zero_q.size() == 512, "model keeps 512 pages");
    drain_and_compare("page limit");

    // Reset in the middle of a page: the rest of that page is discarded
    fork
      send_page(8'h66, 9'd0, 1'b1, 64, 1'b0);
      begin
        repeat (20) @(negedge clk);
        rst = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
      end
    join
    send_page(8'h66, 9'd1, 1'b0, 64);
    drain_and_compare("after reset");

    // Beats during reset are ignored
    fork
      begin
        repeat (3) @(negedge clk);
        rst = 1'b1;
        repeat (100) @(negedge clk);
        rst = 1'b0;
      end
      send_page(8'h67, 9'd0, 1'b1, 64, 1'b0);
    join
    repeat (10) @(negedge clk);
    check(!zv_valid, "no verdict from a page cut by reset");
    send_page(8'h67, 9'd1, 1'b1, 64);
    drain_and_compare("page after reset");

    check(pass_checked > 4000, $sformatf("pass-through checked on %0d cycles", pass_checked));
    $display("tb_zero: %0d checks, %0d failed", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
