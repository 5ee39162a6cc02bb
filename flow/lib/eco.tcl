# ECO stage

source flow/lib/load.tcl
load_stage route
cut_scan_enable_paths
set reports $out/reports

# The level's edits run on the routed database with the route stage's
# parasitics. An edit script reroutes what it changes and refills the rows.
foreach corner $timing_corners {
  read_spef -corner $corner $out/route.spef
}
set eco_start [llength [[ord::get_db_block] getInsts]]
source flow/$block/eco.tcl
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $eco_start}] instances added"

write_db $out/eco.odb
puts "eco: $design written to $out/eco.odb"
