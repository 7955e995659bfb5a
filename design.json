{
  "top": "atemoya_sfa",
  "files": [
    "rtl/sfa_pkg.sv",
    "rtl/sfa_sync.sv",
    "rtl/sfa_reset_sync.sv",
    "rtl/sfa_clock_gate.sv",
    "rtl/sfa_sram_512x32.sv",
    "rtl/sfa_sram_256x32.sv",
    "rtl/sfa_bank_array.sv",
    "rtl/sfa_read_xbar.sv",
    "rtl/sfa_ingress.sv",
    "rtl/sfa_queue_table.sv",
    "rtl/sfa_scheduler.sv",
    "rtl/sfa_sf_timing.sv",
    "rtl/sfa_queue_busy.sv",
    "rtl/sfa_lane_config.sv",
    "rtl/sfa_page_return.sv",
    "rtl/sfa_page_state.sv",
    "rtl/sfa_lane_scrambler.sv",
    "rtl/sfa_lane_gain.sv",
    "rtl/sfa_lane_reader.sv",
    "rtl/sfa_lane.sv",
    "rtl/sfa_regs.sv",
    "rtl/sfa_ahb_slave.sv",
    "rtl/atemoya_sfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fab",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atemoya_sfa_tb",
    "files": [
      "tb/sfa_tb_pkg.sv",
      "tb/atemoya_sfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scenario_a"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scenario_a",
      "+test=reset_sym",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=early_stall",
      "+test=enable",
      "+test=modcod",
      "+test=ahb",
      "+test=short_sf",
      "+test=drops"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfa_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/atemoya_sfa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
