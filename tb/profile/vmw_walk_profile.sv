// ============================================================================
// vmw_walk_profile.sv : where the walks of a miss run spend their cycles
// ============================================================================
//
// Bound into ojai_vmw by tests/run_bench.sh when PROFILE=1 (make
// bench-contexts-profile); the sign-off bench and gate-level runs never read
// it. It reads the walk contexts' states and the read path inside the block,
// which the black-box bench does not see.
//
// The window opens 200 clk_core cycles after the first context is taken, as
// the miss test's window does, and lasts +profile_cycles cycles (default
// 8000). At its end it prints, in clk_core cycles:
// - the mean number of contexts in each state, which divided by the walk
//   rate is the time that a walk spends in that state;
// - per read, the mean time from the grant of the read arbiter to the AR
//   handshake at the port, and from the AR handshake to the cycle in which
//   the returned beat updates its context (memory time included);
// - the share of cycles in which the read return stage is held by a leaf beat
//   that waits for the fill queue, and in which the fill queue has no room.

module vmw_walk_profile #(
  parameter int CONTEXTS = 32
) (
  input logic       clk_noc,
  input logic       axi_arvalid,
  input logic       axi_arready,
  input logic [6:0] axi_arid
);

  int  window = 8000;
  int  cycle = 0;
  int  start = -1;
  bit  on = 0;
  bit  done = 0;
  real period_ns = 0.0;
  real last_edge = -1.0;

  longint in_state[32];
  longint n_cyc;
  longint n_rstall;
  longint n_cqlow;
  longint n_walks;

  real    t_enter[128];
  real    t_ar[128];
  real    sum_pre;
  real    sum_post;
  longint n_pre;
  longint n_post;

  initial begin
    void'($value$plusargs("profile_cycles=%d", window));
  end

  always @(posedge u_walk.u_match.clk) begin
    if (last_edge >= 0.0) period_ns = $realtime - last_edge;
    last_edge = $realtime;
    cycle++;
    if (start < 0 && u_walk.u_match.mr_valid) start = cycle + 200;
    on = (start >= 0) && (cycle >= start) && (cycle < start + window);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (u_walk.u_match.state_q[c] != 5'd2 && u_walk.u_match.state_d[c] == 5'd2)
        t_enter[c] = $realtime;
      if (on && u_walk.u_match.rb_go && u_walk.u_match.rb_hot[c]) begin
        sum_post += $realtime - t_ar[c];
        n_post++;
      end
    end
    if (on) begin
      n_cyc++;
      for (int c = 0; c < CONTEXTS; c++) in_state[u_walk.u_match.state_q[c]]++;
      n_rstall += (u_walk.u_match.r_valid && !u_walk.u_match.r_ready);
      n_cqlow  += !u_walk.u_match.cq_ready;
      n_walks  += u_walk.u_match.pick_fire;
    end
    if (!done && start >= 0 && cycle == start + window) begin
      done = 1;
      report();
    end
  end

  always @(posedge clk_noc) begin
    if (axi_arvalid && axi_arready) begin
      t_ar[axi_arid] = $realtime;
      if (on) begin
        sum_pre += $realtime - t_enter[axi_arid];
        n_pre++;
      end
    end
  end

  task automatic report();
    real rate;
    rate = real'(n_walks) / real'(n_cyc);
    $display("PROFILE window of %0d clk_core cycles from cycle %0d: %0d walks answered, %0.4f a cycle",
             n_cyc, start, n_walks, rate);
    for (int s = 0; s < 14; s++)
      if (in_state[s] != 0)
        $display("PROFILE state %2d: %6.2f contexts, %6.1f cycles a walk", s,
                 real'(in_state[s]) / real'(n_cyc), real'(in_state[s]) / real'(n_cyc) / rate);
    $display("PROFILE per read: grant to AR handshake %0.2f cycles (%0d reads), AR handshake to context update %0.2f cycles (%0d reads)",
             sum_pre / n_pre / period_ns, n_pre, sum_post / n_post / period_ns, n_post);
    $display("PROFILE return stage held by a leaf beat in %0.1f%% of cycles, fill queue without room in %0.1f%%",
             100.0 * real'(n_rstall) / real'(n_cyc), 100.0 * real'(n_cqlow) / real'(n_cyc));
  endtask

endmodule

bind ojai_vmw vmw_walk_profile #(
  .CONTEXTS (CONTEXTS)
) u_profile (
  .clk_noc     (clk_noc),
  .axi_arvalid (axi_arvalid),
  .axi_arready (axi_arready),
  .axi_arid    (axi_arid)
);
