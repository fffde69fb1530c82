{
  "top": "jambolan_vld",
  "files": [
    "rtl/jvld_sync.sv",
    "rtl/jvld_reset_sync.sv",
    "rtl/jvld_clock_gate.sv",
    "rtl/jvld_sram_1p.sv",
    "rtl/jvld_sram_2p.sv",
    "rtl/jvld_stream_in.sv",
    "rtl/jvld_packet.sv",
    "rtl/jvld_hdr_out.sv",
    "rtl/jvld_fetch.sv",
    "rtl/jvld_regfile.sv",
    "rtl/jvld_alu.sv",
    "rtl/jvld_decode.sv",
    "rtl/jvld_lsu.sv",
    "rtl/jvld_bitstream.sv",
    "rtl/jvld_coef_asm.sv",
    "rtl/jambolan_vld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_stream",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_stream_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jambolan_vld_tb",
    "files": [
      "tb/fifo_latency_pkg.sv",
      "tb/jambolan_vld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "fw"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=stall +seed=3",
      "+test=resets +seed=4",
      "+test=resync +seed=5",
      "+test=random_start +seed=6",
      "+test=errors +seed=7",
      "+test=program +seed=8",
      "+test=traffic +seed=9",
      "+test=resets +seed=10",
      "+test=random_start +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_macroblock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
