{
  "top": "ssu",
  "files": [
    "rtl/ssu_sync.sv",
    "rtl/ssu_reset_sync.sv",
    "rtl/ssu_clock_gate.sv",
    "rtl/ssu_handshake.sv",
    "rtl/ssu_sram_256x128.sv",
    "rtl/ssu_sram_128x64.sv",
    "rtl/ssu_sram_256x32.sv",
    "rtl/ssu_buffer.sv",
    "rtl/ssu_index.sv",
    "rtl/ssu_directory.sv",
    "rtl/ssu_ingest.sv",
    "rtl/ssu_issue.sv",
    "rtl/ssu_rank.sv",
    "rtl/ssu_gather.sv",
    "rtl/ssu_queue.sv",
    "rtl/ssu_apb.sv",
    "rtl/ssu_passthru.sv",
    "rtl/ssu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssu_tb",
    "files": [
      "model/ssu_model.sv",
      "tb/ssu_stimulus.sv",
      "tb/ssu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_strings",
      "+test=full_half,long_drops",
      "+test=short_substrings",
      "+test=resets",
      "+test=straddle,outside_ranges",
      "+test=swap",
      "+test=bounds,eco_starts",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=apb",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ssu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}