# Block views

source flow/lib/load.tcl
set view $::env(FLOW_VIEW)
set views $out/views
file mkdir $views

# abstract for the level above, or one timing view
if {$view eq "lef"} {
  # Bloat the real shapes by one pitch rather than block every layer that
  # holds a shape. With whole layers blocked, the global cells at the tiles'
  # column pins had no capacity, and the top's global route overflowed by
  # 1,395 in the channels between the tiles.
  read_db $out/final.odb
  write_abstract_lef -bloat_factor 1 $views/$design.lef
  puts "views: $views/$design.lef written"
} else {
  # Ignore set_driving_cell, because write_timing_model would count the
  # clock port's driver into every arc of the model.
  proc set_driving_cell {args} {}

  # one corner per session, on the routed layout with its parasitics
  read_db $out/final.odb
  read_timing_views $view
  set ::clock_tree_built 1
  read_constraints
  read_spef $out/final.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  puts "views: $views/${design}_$view.lib written"
}
