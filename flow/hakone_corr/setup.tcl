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

# scan, three chains on clk and one on reg_clk
set scan_enable_port scan_en
set scan_chains {
  scan_in[8] scan_out[8] clk
  scan_in[9] scan_out[9] clk
  scan_in[10] scan_out[10] clk
  scan_in[11] scan_out[11] reg_clk
}

# placement
set place_density 0.60

# Tied pins share a cell within 50 um of half-perimeter, about the span of a
# clock leaf net of 8 flops.
set tie_span 50.0

# spare cell groups
set spare_pitch 180.0

# clock tree: the SRAM clock pins lead their read registers
set sram_clock_lead 0.3

# Repair slew and capacitance at global route with a 20% margin, because
# the register-port data nets across the arm came out over the capacitance
# limit after routing in the second routed top.
set design_margin 20

# timing repair after the clock tree
set setup_margin 0.0
set hold_margin 0.05

# global route, diodes at the input pins and the share of each layer's
# tracks held back
set protect_inputs 0
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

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
