# Hand-off constraints of one mode

source flow/lib/load.tcl
set mode $::env(FLOW_MODE)
set sdc constraints/$design.$mode.sdc
set handoff $out/handoff
file mkdir $handoff

# read the routed level
read_db $out/final.odb
read_timing_views {slow typ fast}
foreach corner $timing_corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# Keep the -reference_pin, a register clock pin of the delivered netlist,
# that at_mean_arrival gives each port budget. A flat number (budget plus
# mean latency) would hold at one corner only, while the pin, chosen with all
# three corners and their parasitics loaded, follows the tree at each.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $messages]
if {$unmatched > 0} {
  error "sdc: $sdc names objects that do not exist ($unmatched warnings)"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "sdc: $mode budgets on $clock count from $pin"
}

# write the flat SDC
write_sdc -no_timestamp $handoff/$design.$mode.sdc
puts "sdc: $handoff/$design.$mode.sdc written"
