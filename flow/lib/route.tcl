# Detailed route stage

source flow/lib/load.tcl
load_stage grt
cut_scan_enable_paths
set reports $out/reports

proc route_details {} {
  detailed_route -output_drc $::reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

# count router violations
proc drc_count {} {
  if {![file exists $::reports/route_drc.rpt]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [exec cat $::reports/route_drc.rpt]]
}

# route the design
route_details
puts "route: [drc_count] router violations after the first route"

# repair antennas, three rounds
set rounds 0
while {$rounds < 3 && [check_antennas] > 0} {
  repair_antennas $antenna_cell -iterations 5
  route_details
  incr rounds
}
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]

# Fill with plain fill cells, because decap cells break M1.b on this kit.
filler_placement $fill_cells
global_connect
check_placement -verbose

# stop on unrouted nets
if {![design_is_routed]} {
  write_db $out/route_failed.odb
  error "route: the design has unrouted nets, database in route_failed.odb"
}

write_db $out/route.odb
puts "route: $design written to $out/route.odb"

# Extract only after writing the database, because extract_parasitics drops
# the router's patches. The ECO stage reads this SPEF.
define_process_corner -ext_model_index 0 $rcx_rules
extract_by_corner route
report_stage route [list "router_violations [drc_count]" "antenna_nets $antenna_nets" "antenna_rounds $rounds"]
