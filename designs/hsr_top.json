{
  "top": "hsr_top",
  "files": [
    "rtl/hsr_sync.sv",
    "rtl/hsr_clock_gate.sv",
    "rtl/hsr_sram_128x64.sv",
    "rtl/hsr_sram_64x64.sv",
    "rtl/hsr_part_input.sv",
    "rtl/hsr_part_output.sv",
    "rtl/hsr_depth_test.sv",
    "rtl/hsr_scoreboard.sv",
    "rtl/hsr_tag_writer.sv",
    "rtl/hsr_feedback.sv",
    "rtl/hsr_tile_resolver.sv",
    "rtl/hsr_ring_node.sv",
    "rtl/hsr_part.sv",
    "rtl/hsr_dist.sv",
    "rtl/hsr_station.sv",
    "rtl/hsr_shade_out.sv",
    "rtl/hsr_kill_rx.sv",
    "rtl/hsr_ring_top.sv",
    "rtl/hsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=single_tile",
      "+test=order",
      "+test=ties",
      "+test=reuse",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=pass_order",
      "+test=port_order",
      "+test=held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hsr_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "hsr_part",
      "model": "rtl/hsr_part.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hsr_top/config.mk",
    "sdc": [
      "flow/hsr_top/hsr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
