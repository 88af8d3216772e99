// ============================================================================
// xcheck_tb.sv : unknown values on top-level controls around reset
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int ResetCycles = 64;

  // The two-flop synchronizer drives rst after its second edge, and the
  // registers behind it load their reset value on the third.
  localparam int SyncCycles = 3;

  real core_period = 0.9259;
  real noc_period  = 0.8;
  int  run_cycles  = 2000;

  // +skip_reset=core or +skip_reset=noc leaves that reset deasserted from the
  // start, which must make the check fail.
  string skip_reset = "";

  // --------------------------------------------------------------------------
  // Clocks, resets and idle inputs
  // --------------------------------------------------------------------------

  logic         clk_core    = 1'b0;
  logic         clk_noc     = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_noc_n   = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  logic         req_valid   = 1'b0;
  logic         req_ready;
  logic [127:0] req_data    = '0;
  logic [511:0] pt_in_data  = '0;
  logic [63:0]  pt_in_side  = '0;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_side;
  logic         rsp_valid;
  logic         rsp_ready   = 1'b1;
  logic [127:0] rsp_data;

  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [6:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid  = 1'b0;
  logic         axi_rready;
  logic [6:0]   axi_rid     = '0;
  logic [255:0] axi_rdata   = '0;
  logic [1:0]   axi_rresp   = '0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [6:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready  = 1'b1;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid  = 1'b0;
  logic         axi_bready;
  logic [6:0]   axi_bid     = '0;
  logic [1:0]   axi_bresp   = '0;

  initial begin
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The map-memory clock starts at an odd phase against the core clock.
  initial begin
    #0.173;
    forever begin
      #(noc_period / 2.0);
      clk_noc = ~clk_noc;
    end
  end

  ojai_vmw dut (
    .clk_core    (clk_core),
    .clk_noc     (clk_noc),
    .rst_core_n  (rst_core_n),
    .rst_noc_n   (rst_noc_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .pt_in_data  (pt_in_data),
    .pt_in_side  (pt_in_side),
    .pt_out_data (pt_out_data),
    .pt_out_side (pt_out_side),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_data    (rsp_data),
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
  // Resets
  // --------------------------------------------------------------------------

  int core_cycle = 0;
  int noc_cycle  = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_noc) begin
    noc_cycle <= noc_cycle + 1;
  end

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset == "core") begin
      rst_core_n = 1'b1;
    end
    if (skip_reset == "noc") begin
      rst_noc_n = 1'b1;
    end
    $display("xcheck_tb: resets held for %0d cycles, skipped: '%s'", ResetCycles, skip_reset);
  end

  always @(posedge clk_core) begin
    if (core_cycle == ResetCycles) begin
      rst_core_n <= 1'b1;
    end
  end

  always @(posedge clk_noc) begin
    if (noc_cycle == ResetCycles) begin
      rst_noc_n <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Outputs are sampled on the falling edge of their own clock, from the
  // synchronizers' action during reset to the end of the run.
  int errors      = 0;
  int core_checks = 0;
  int noc_checks  = 0;

  task automatic check(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("xcheck_tb: %s is %b at cycle %0d of its clock", name, value, cycle);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_cycle >= SyncCycles) begin
      check("req_ready", req_ready, core_cycle);
      check("rsp_valid", rsp_valid, core_cycle);
      core_checks++;
    end
  end

  always @(negedge clk_noc) begin
    if (noc_cycle >= SyncCycles) begin
      check("axi_arvalid", axi_arvalid, noc_cycle);
      check("axi_rready",  axi_rready,  noc_cycle);
      check("axi_awvalid", axi_awvalid, noc_cycle);
      check("axi_wvalid",  axi_wvalid,  noc_cycle);
      check("axi_bready",  axi_bready,  noc_cycle);
      noc_checks++;
    end
  end

  initial begin
    wait (core_cycle >= ResetCycles + run_cycles && noc_cycle >= ResetCycles + run_cycles);
    @(negedge clk_core);
    $display("xcheck_tb: %0d core samples, %0d noc samples, %0d unknown values",
             core_checks, noc_checks, errors);
    if (errors == 0 && core_checks > run_cycles && noc_checks > run_cycles) begin
      $display("xcheck_tb: PASS");
    end else begin
      $error("xcheck_tb: FAIL");
    end
    $finish;
  end

endmodule
