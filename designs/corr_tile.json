{
  "top": "corr_tile",
  "files": [
    "rtl/hakone_pkg.sv",
    "rtl/corr_tile.sv",
    "rtl/hk_clock_gate.sv",
    "rtl/hk_equalizer.sv",
    "rtl/hk_tile_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hakone_tb",
    "files": [
      "rtl/hakone_corr.sv",
      "rtl/hk_calib_update.sv",
      "rtl/hk_dump_gather.sv",
      "rtl/hk_dump_timer.sv",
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
      "tb/hakone_model.sv",
      "tb/hakone_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hakone_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/corr_tile/setup.tcl",
    "sdc": [
      "constraints/corr_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
