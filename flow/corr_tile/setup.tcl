# corr_tile settings

set design corr_tile
set macros {}
set hard_blocks {}

# synthesis
set abc_script delay

# floorplan
set core_utilization 0.54
set core_space_x 4.8
set core_space_y 3.78
set signal_bottom_layer Metal2
set signal_top_layer Metal4
set supply_top_layer Metal5

# pins
set column_pin_layer Metal3
set column_pin_pitch 1.68
set column_pin_inset 20.0
set north_pin_layer Metal2
set north_pin_pitch 1.92
set north_pin_inset 10.08

# scan
set scan_enable_port scan_en
set scan_chains {scan_in[0] scan_out[0] clk scan_in[1] scan_out[1] clk}

# placement
set place_density 0.62

# Tied pins share a cell within 50 um of half-perimeter, about the span of a
# clock leaf net of 8 flops.
set tie_span 50.0

# spare cell groups
set spare_pitch 140.0

# slew and capacitance repair at global route, no margin
set design_margin 0

# timing repair after the clock tree
set setup_margin 0.0
set hold_margin 0.05

# global route, diodes at the input pins and the share of each layer's
# tracks held back
set protect_inputs 1
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# picture: register groups in highlight colours
set image_groups {
  column_register {col_out*}
  equalizers {g_row*}
  slice_0 {g_slice??0??.*}
  slice_2 {g_slice??2??.*}
  slice_4 {g_slice??4??.*}
  slice_6 {g_slice??6??.*}
  slice_7 {g_slice??7??.*}
  row_copies {*g_product*row_*}
}
