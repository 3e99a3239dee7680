{
  "top": "rce",
  "files": [
    "rtl/rce_pkg.sv",
    "rtl/rce_clock_gate.sv",
    "rtl/rce_sync.sv",
    "rtl/rce_stall_flags.sv",
    "rtl/rce_sram_256x64.sv",
    "rtl/rce_sram_256x34.sv",
    "rtl/rce_sram_256x128.sv",
    "rtl/rce_loader.sv",
    "rtl/rce_distance_lane.sv",
    "rtl/rce_min_tree.sv",
    "rtl/rce_search_array.sv",
    "rtl/rce_slot_ring.sv",
    "rtl/rce_sequencer.sv",
    "rtl/rce_divider.sv",
    "rtl/rce_blend.sv",
    "rtl/rce_out_skid.sv",
    "rtl/rce_core_regs.sv",
    "rtl/rce_apb.sv",
    "rtl/rce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rce_tb",
    "files": [
      "tb/rce_stream_source.sv",
      "tb/rce_color_sink.sv",
      "tb/rce_apb_master.sv",
      "tb/rce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=backpressure",
      "+test=gaps",
      "+test=onesided",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=errors",
      "+test=reset_sweep",
      "+test=latency_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
