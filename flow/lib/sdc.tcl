# Constraints of one mode for hand-off

source flow/lib/load.tcl
set mode $::env(FLOW_MODE)
file mkdir $out/handoff

# Read the mode against the routed tree, so that the budgets carry their
# reference pins, and write it out flat.
read_db $out/final.odb
read_timing_views slow
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp $out/handoff/$design.$mode.sdc
puts "sdc: $out/handoff/$design.$mode.sdc written"
