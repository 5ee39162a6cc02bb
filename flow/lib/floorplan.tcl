# Floorplan stage

source flow/lib/load.tcl

# read the netlist
read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $design
read_constraints

# Strip every buffer that synthesis left. There is no clock tree yet, and
# repair_design rebuffers after placement.
remove_buffers

# split the tie cells, one per load
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]

# die, rows, tracks, macros and pins
source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Swap in scan flops before the grid, because scan_replace crashes on this
# kit once the grid is built.
scan_replace
stitch_scan_chains

# power grid
source flow/$block/pdn.tcl
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_design_area
write_db $out/floorplan.odb
puts "floorplan: $design written to $out/floorplan.odb"
