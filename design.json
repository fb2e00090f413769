{
  "top": "depkt",
  "files": [
    "rtl/lib/depkt_pkg.sv",
    "rtl/lib/clock_delay.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_coverage.sv",
    "rtl/lib/sram_line_bank.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/channel/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_video", "period_ns": 13.4815, "target_ns": 13.4815}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_video_n", "active": "low", "sync": false}],
  "bench": {
    "top": "depkt_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload", "+test=burst", "+test=idle", "+test=lock", "+test=conceal", "+test=segments",
      "+test=window", "+test=gaps", "+test=backpressure", "+test=registers", "+test=reset_alone", "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/depkt_model.py",
  "macros": ["depkt_channel", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/depkt/config.mk", "sdc": ["constraints/depkt.sdc"]},
  "goal": {"figure": "burst_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["SMPTE ST 2110-20", "IETF RFC 4175", "ITU-R BT.1120"]}
}
