{
  "top": "ojai_vmw",
  "files": [
    "rtl/vmw_pkg.sv",
    "rtl/vmw_sram_256x128.sv",
    "rtl/vmw_sram_256x64.sv",
    "rtl/vmw_sram_128x64.sv",
    "rtl/vmw_clock_gate.sv",
    "rtl/vmw_sync.sv",
    "rtl/vmw_reset_sync.sv",
    "rtl/vmw_async_fifo.sv",
    "rtl/vmw_pass.sv",
    "rtl/vmw_zero.sv",
    "rtl/vmw_range.sv",
    "rtl/vmw_front.sv",
    "rtl/vmw_cache.sv",
    "rtl/vmw_match.sv",
    "rtl/vmw_alloc.sv",
    "rtl/vmw_walk.sv",
    "rtl/vmw_rsp.sv",
    "rtl/vmw_axi.sv",
    "rtl/ojai_vmw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "clk_noc",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ojai_vmw_tb",
    "files": [
      "tb/vmw_ref_pkg.sv",
      "tb/vmw_axi_mem.sv",
      "tb/ojai_vmw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +contexts=32",
      "+test=hits",
      "+test=misses +contexts=32",
      "+test=range",
      "+test=order",
      "+test=alloc",
      "+test=config",
      "+test=errors",
      "+test=reset",
      "+test=stress +seed=2",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/vmw_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
