# Block views

source flow/lib/load.tcl
set view $::env(FLOW_VIEW)
set views $out/views
file mkdir $views

# abstract for the level above, or one timing view
if {$view eq "lef"} {
  read_db $out/place.odb
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef written"
} else {
  # Ignore set_driving_cell, because write_timing_model would count the
  # clock port's driver into every arc of the model.
  proc set_driving_cell {args} {}

  # one corner per session
  read_db $out/place.odb
  read_timing_views $view
  read_constraints
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  puts "views: $views/${design}_$view.lib written"
}
