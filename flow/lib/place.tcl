# Placement stage

source flow/lib/load.tcl
load_stage floorplan
cut_scan_enable_paths
place_globally

# repair slew, capacitance and fanout
repair_design

# legalize
detailed_placement

# repair setup, then legalize the moved cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
remove_unloaded_ties
check_placement -verbose

# Finish the reports before failing on a supply, so that the run can be judged.
set broken_supplies {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} {
    lappend broken_supplies $net
  }
}

# timing
estimate_parasitics -placement
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_cell_usage -file $reports/place_cells.rpt

# summary, with the core's area taken from its outline, which can be an L
set db_block [ord::get_db_block]
set outline [[$db_block getCoreAreaPolygon] getPoints]
set core_area 0.0
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  set next [$outline get [expr {($i + 1) % [$outline size]}]]
  set core_area [expr {$core_area + [microns [$point getX]] * [microns [$next getY]] -
    [microns [$next getX]] * [microns [$point getY]]}]
}
set core_area [expr {abs($core_area) / 2}]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$db_block getDieArea]
set summary [open $reports/place_summary.txt w]
puts $summary [format "setup_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_slack_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $summary [format "cells %d" $cell_count]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "core_area_um2 %.0f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "cell_utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "die_um %.2f %.2f" [microns [$die dx]] [microns [$die dy]]]
close $summary
puts "place: [string map {\n {, }} [string trim [exec cat $reports/place_summary.txt]]]"

if {[llength $broken_supplies] > 0} {
  write_db $out/place_failed.odb
  error "place: $broken_supplies not connected to every cell, database in place_failed.odb"
}
write_db $out/place.odb
