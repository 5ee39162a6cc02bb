{
  "top": "hakone_corr",
  "files": [
    "rtl/hakone_pkg.sv",
    "rtl/corr_tile.sv",
    "rtl/hakone_corr.sv",
    "rtl/hk_calib_update.sv",
    "rtl/hk_clock_gate.sv",
    "rtl/hk_dump_gather.sv",
    "rtl/hk_dump_timer.sv",
    "rtl/hk_equalizer.sv",
    "rtl/hk_fold.sv",
    "rtl/hk_fold_accumulate.sv",
    "rtl/hk_fold_adder.sv",
    "rtl/hk_fold_multiply.sv",
    "rtl/hk_hold_store.sv",
    "rtl/hk_loader.sv",
    "rtl/hk_readout.sv",
    "rtl/hk_reg_core.sv",
    "rtl/hk_reg_file.sv",
    "rtl/hk_reg_front.sv",
    "rtl/hk_reset_sync.sv",
    "rtl/hk_row_feeder.sv",
    "rtl/hk_sram_corr.sv",
    "rtl/hk_sram_eq.sv",
    "rtl/hk_sram_vis.sv",
    "rtl/hk_sync.sv",
    "rtl/hk_tile_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "reg_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hakone_tb",
    "files": [
      "tb/hakone_model.sv",
      "tb/hakone_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=impulse",
      "+test=pairs",
      "+test=pulses",
      "+test=resets",
      "+test=obsonly",
      "+test=swap",
      "+test=backpressure",
      "+test=saturation",
      "+test=regmap",
      "+test=calibration_writes",
      "+test=first_swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hakone_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "corr_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hakone_corr/setup.tcl",
    "sdc": [
      "constraints/hakone_corr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
