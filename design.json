{
  "top": "silvereye_hsr",
  "files": [
    "rtl/hsr_sync.sv",
    "rtl/hsr_reset_sync.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_rf2p_64x64.sv",
    "rtl/hsr_rf2p_32x46.sv",
    "rtl/hsr_ram1p_256x64.sv",
    "rtl/hsr_input.sv",
    "rtl/hsr_depth_compare.sv",
    "rtl/hsr_depth_slice.sv",
    "rtl/hsr_depth.sv",
    "rtl/hsr_prim.sv",
    "rtl/hsr_tagbuf.sv",
    "rtl/hsr_wave_window.sv",
    "rtl/hsr_wave_queue.sv",
    "rtl/hsr_wave.sv",
    "rtl/hsr_wave_out.sv",
    "rtl/hsr_ahb.sv",
    "rtl/hsr_regs.sv",
    "rtl/silvereye_hsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silvereye_hsr_tb",
    "files": [
      "tb/hsr_ref_model.sv",
      "tb/silvereye_hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small_tile",
      "+test=bypass",
      "+test=flush",
      "+test=edge_cases",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hsr_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "sdc/silvereye_hsr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
