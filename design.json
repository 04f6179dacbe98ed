{
  "top": "yerres_sgm",
  "files": [
    "rtl/pair/sgm_pkg.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/pair/pair_input.sv",
    "rtl/pair/line_buffer.sv",
    "rtl/pair/census5x5.sv",
    "rtl/pair/hamming_cost.sv",
    "rtl/pair/aggregate_l2r.sv",
    "rtl/pair/aggregate_t2b.sv",
    "rtl/pair/winner_select.sv",
    "rtl/pair/stripe_picker.sv",
    "rtl/pair/pair_chain.sv",
    "rtl/pair/mbist_march.sv",
    "rtl/pair/sgm_pair.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_512x16.sv",
    "rtl/top/signed_multiplier.sv",
    "rtl/top/offset_divider.sv",
    "rtl/top/rail_classify.sv",
    "rtl/top/chain_end.sv",
    "rtl/top/triangulate.sv",
    "rtl/top/set_manager.sv",
    "rtl/top/registration.sv",
    "rtl/top/stream_out.sv",
    "rtl/top/profile_engine.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/access_crossing.sv",
    "rtl/top/register_file.sv",
    "rtl/top/command_source.sv",
    "rtl/top/bist_control.sv",
    "rtl/top/yerres_sgm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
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
    }
  ],
  "bench": {
    "top": "yerres_sgm_tb",
    "files": [
      "tb/yerres_sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=skew",
      "+test=late",
      "+test=missing",
      "+test=gap",
      "+test=protocol",
      "+test=resets",
      "+test=bist",
      "+test=busy",
      "+test=regs",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/sgm_model.py",
    "model/top_model.py"
  ],
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "sgm_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/yerres_sgm/config.mk",
    "sdc": [
      "constraints/yerres_sgm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profiles_per_second",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
