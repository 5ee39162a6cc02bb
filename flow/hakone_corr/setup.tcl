# hakone_corr settings

set design hakone_corr
set macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}
set hard_blocks {corr_tile}

# synthesis
set abc_script delay

# floorplan
set core_utilization 0.52
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set supply_top_layer TopMetal2

# scan, with the top's own flops not yet on chains
set scan_enable_port scan_en
set scan_chains {}

# placement
set place_density 0.60

# picture: unit groups in highlight colours
set image_groups {
  feeders {u_feeder*}
  dump_timer {u_timer*}
  column_equalizers {u_col_eq*}
  fold {u_fold*}
  readout {u_readout*}
  register_port {u_reg*}
  loader {u_loader*}
}
