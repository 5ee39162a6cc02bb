# Clock tree stage

source flow/lib/load.tcl
load_stage place
cut_scan_enable_paths

# build the tree
repair_clock_inverters
source flow/$block/clock.tcl
estimate_parasitics -placement
detailed_placement

# Read the constraints again on the built tree, so that the clocks are
# propagated and the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_constraints
cut_scan_enable_paths
estimate_parasitics -placement
report_stage cts_before_repair

# repair setup, then hold
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $out/cts.odb
puts "cts: $design written to $out/cts.odb"
