{
  "top": "xsfe",
  "files": [
    "build/b0/rtl/xsfe_pkg.sv",
    "build/b0/rtl/bank_array.sv",
    "build/b0/rtl/bank_crossbar.sv",
    "build/b0/rtl/clock_gate.sv",
    "build/b0/rtl/clock_reset.sv",
    "build/b0/rtl/cs_ingress.sv",
    "build/b0/rtl/gcli_line_store.sv",
    "build/b0/rtl/lane_count_decode.sv",
    "build/b0/rtl/lane_dispatch.sv",
    "build/b0/rtl/lane_stream_buffer.sv",
    "build/b0/rtl/marker_parser.sv",
    "build/b0/rtl/precinct_header.sv",
    "build/b0/rtl/reg_file.sv",
    "build/b0/rtl/reset_sync.sv",
    "build/b0/rtl/ring_node.sv",
    "build/b0/rtl/round_robin_arbiter.sv",
    "build/b0/rtl/sram_2p_256x32.sv",
    "build/b0/rtl/subpacket_splitter.sv",
    "build/b0/rtl/sync_2ff.sv",
    "build/b0/rtl/unpack_lane.sv",
    "build/b0/rtl/xsfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xsfe_tb",
    "files": [
      "build/b0/tb/stream_source.sv",
      "build/b0/tb/lane_scoreboard.sv",
      "build/b0/tb/ring_master.sv",
      "build/b0/tb/xsfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=fetch",
      "+test=backpressure",
      "+test=errors",
      "+test=header",
      "+test=mixed",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=registers",
      "+test=stalled"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xsfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/xsfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
