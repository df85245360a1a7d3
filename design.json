{
  "top": "xsfe",
  "files": [
    "rtl/xsfe_pkg.sv",
    "rtl/bank_array.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/cs_ingress.sv",
    "rtl/gcli_line_store.sv",
    "rtl/lane_count_decode.sv",
    "rtl/lane_dispatch.sv",
    "rtl/lane_stream_buffer.sv",
    "rtl/marker_parser.sv",
    "rtl/precinct_header.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/subpacket_splitter.sv",
    "rtl/sync_2ff.sv",
    "rtl/unpack_lane.sv",
    "rtl/xsfe.sv"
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
      "tb/stream_source.sv",
      "tb/lane_scoreboard.sv",
      "tb/ring_master.sv",
      "tb/xsfe_tb.sv"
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
