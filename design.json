{
  "top": "skopelos_ed",
  "files": [
    "rtl/ed_pkg.sv",
    "rtl/ed_sync.sv",
    "rtl/ed_reset_sync.sv",
    "rtl/ed_clock_gate.sv",
    "rtl/ed_sram_256x128.sv",
    "rtl/ed_sram_64x256.sv",
    "rtl/ed_sram_256x64.sv",
    "rtl/ed_stream_in.sv",
    "rtl/ed_bit_window.sv",
    "rtl/ed_range_decoder.sv",
    "rtl/ed_cdf_store.sv",
    "rtl/ed_level_map.sv",
    "rtl/ed_context_model.sv",
    "rtl/ed_syntax_sequencer.sv",
    "rtl/ed_output.sv",
    "rtl/ed_apb_regs.sv",
    "rtl/ed_tap.sv",
    "rtl/ed_mbist.sv",
    "rtl/skopelos_ed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skopelos_ed_tb",
    "files": [
      "tb/skopelos_ed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense64",
      "+test=mix",
      "+test=tiles",
      "+test=flow",
      "+test=streams",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=bist_apb",
      "+test=bist_tap +stuck_inst=u_line1_1 +stuck_addr=17 +stuck_bit=5 +stuck_value=1",
      "+test=bist_both +stuck_inst=u_mode_0 +stuck_addr=63 +stuck_bit=199 +stuck_value=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ed_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
