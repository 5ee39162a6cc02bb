# corr_tile floorplan

set db_block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# The outline is frozen with the RTL at 686.88 x 699.30 um, so the core is a
# fixed 1,411 sites by 183 rows and the utilization follows from the cell
# area. Flip-flops count at the area of their scan twins, because scan
# replacement runs after this script.
set core_width [expr {1411 * $site_width}]
set core_height [expr {183 * $row_height}]
set die_width [expr {$core_width + 2 * $core_space_x}]
set die_height [expr {$core_height + 2 * $core_space_y}]
set database [ord::get_db]
set cell_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set twin [$database findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: %.0f um2 of cells with scan flip-flops, core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

# initialize the core
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space_x $core_space_y \
    [expr {$core_space_x + $core_width}] [expr {$core_space_y + $core_height}]]
make_signal_tracks

# Place column bit i at the same height on both edges near the north end, so
# that the tiles chain west to east with straight wires.
set column_layer [[ord::get_db_tech] findLayer $column_pin_layer]
set column_size [list 1.0 [microns [$column_layer getWidth]]]
set column_top [expr {floor(($die_height - $column_pin_inset) / 0.42) * 0.42}]
foreach port [get_ports col_in*] {
  regexp {\[([0-9]+)\]} [get_full_name $port] match bit
  set y [expr {$column_top - $bit * $column_pin_pitch}]
  place_pin -pin_name col_in\[$bit\] -layer $column_pin_layer \
    -location [list 0 $y] -pin_size $column_size -force_to_die_boundary
  place_pin -pin_name col_out\[$bit\] -layer $column_pin_layer \
    -location [list $die_width $y] -pin_size $column_size -force_to_die_boundary
}

# group other pins north-west
set north_layer [[ord::get_db_tech] findLayer $north_pin_layer]
set north_size [list [microns [$north_layer getWidth]] 1.0]
set x $north_pin_inset
foreach pattern {clk rst_n scan_en test_mode scan_in* scan_out* row_in* eqc_valid eqc_sel eqc_data* dmp_shift dmp_data*} {
  set ports [get_ports $pattern]
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  foreach name $names {
    place_pin -pin_name $name -layer $north_pin_layer \
      -location [list $x $die_height] -pin_size $north_size -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
  }
}
puts [format "floorplan: north pin group ends %.1f um from the north-west corner" $x]

# check every port is placed
foreach bterm [$db_block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}
