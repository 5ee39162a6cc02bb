# hakone_corr clock tree

set db_block [ord::get_db_block]
set clock_port [$db_block findBTerm clk]
set root_net [$clock_port getNet]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set clock_buffer_step 250.0

# Take the tiles' and SRAMs' clock pins off the clock net. With them on it,
# the tree builder put the 30 clock gates on its macro tree with the tiles
# and padded every register to about 5 ns of insertion. The macros get
# trunks of their own once the registers' tree is built.
set macro_clock_pins {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $root_net} {
      $iterm disconnect
      lappend macro_clock_pins $iterm
    }
  }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off for their own trunks"

# registers and clock gates, with the leaf limit of 8 of the kit
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 150
set_wire_rc -clock -layer Metal5

# No dummy loads, because the builder finds no layout for its dummy
# inverter on this kit (CTS-0118).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xMin] [$box yMax]]
  }
  return [list $x $y]
}

set buffer_count 0

# Add a clock buffer at a point, driven by a net, and return its output net.
proc add_clock_buffer {input_net x y} {
  set name "clock_trunk_$::buffer_count"
  incr ::buffer_count
  set inst [odb::dbInst_create $::db_block $::clock_buffer $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::db_block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Buffer a wire from one point to another, down first and then across,
# with a buffer at the start and every clock_buffer_step um, and return the
# first buffer and the last net.
proc clock_run {input_net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set step [dbu $::clock_buffer_step]
  set first "clock_trunk_$::buffer_count"
  set net $input_net
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int($length / $step)}]
  for {set i 0} {$i <= $count} {incr i} {
    set along [expr {$i * $step}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set across [expr {$along - abs($y1 - $y0)}]
      set x [expr {$x0 + ($x1 > $x0 ? $across : -$across)}]
      set y $y1
    }
    set net [add_clock_buffer $net $x $y]
  }
  return [list [$::db_block findInst $first] $net]
}

# Put a run of buffers in front of some pins of one net, to delay
# everything behind them.
proc delay_inputs {inputs count} {
  set net [[lindex $inputs 0] getNet]
  lassign [pin_location [lindex $inputs 0]] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [add_clock_buffer $net $x $y]
  }
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
}

set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - [dbu 10.0]}]]

# Tile trunk: down from the clock pin to the corridor, then a balanced H
# along the corridor's first rows to the four tile clock pins.
set tile_pins {}
foreach iterm $macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
    lappend tile_pins [list [lindex [pin_location $iterm] 0] $iterm]
  }
}
set tile_pins [lmap item [lsort -integer -index 0 $tile_pins] {lindex $item 1}]
set tile_x [lmap iterm $tile_pins {lindex [pin_location $iterm] 0}]
set trunk_y [expr {[lindex [pin_location [lindex $tile_pins 0]] 1] + [dbu 6.0]}]
set centre_x [expr {([lindex $tile_x 0] + [lindex $tile_x end]) / 2}]
lassign [clock_run $root_net $port_point [list $centre_x $trunk_y]] trunk_first trunk_net
set centre_net [add_clock_buffer $trunk_net $centre_x $trunk_y]
foreach {west east} {0 1 2 3} {
  set half_x [expr {([lindex $tile_x $west] + [lindex $tile_x $east]) / 2}]
  set half_net [add_clock_buffer $centre_net $half_x $trunk_y]
  foreach index [list $west $east] {
    set leaf_net [add_clock_buffer $half_net [lindex $tile_x $index] $trunk_y]
    [lindex $tile_pins $index] connect $leaf_net
  }
}

# One trunk for each SRAM, to a buffer beside its clock pin.
set sram_trunks {}
foreach iterm $macro_clock_pins {
  if {[[[$iterm getInst] getMaster] getName] ni $hard_blocks} {
    lassign [clock_run $root_net $port_point [pin_location $iterm]] first net
    $iterm connect [add_clock_buffer $net {*}[pin_location $iterm]]
    lappend sram_trunks [list $iterm $first]
  }
}
detailed_placement

# Arrival at a pin at the slow corner, in ns
proc clock_arrival_ns {iterm} {
  # Bring the arrivals up to date first, since at_vertex only reads them.
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $arrival clk slow] * 1e9}]
}

proc register_mean_ns {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [expr {$sum / [dict size $latencies] * 1e9}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_mean_ns]

# Delay each trunk until its pins meet their targets. A tile pin is due the
# tile's own mean insertion before the top's registers, so that the tiles'
# registers line up with the top's. An SRAM pin leads its read registers by
# sram_clock_lead.
proc pad_trunk {pins target inputs} {
  set arrival [tcl::mathfunc::min {*}[lmap iterm $pins {clock_arrival_ns $iterm}]]
  if {$arrival >= $target - 0.05} {
    return $arrival
  }
  delay_inputs $inputs 1
  estimate_parasitics -placement
  set step [expr {[tcl::mathfunc::min {*}[lmap iterm $pins {clock_arrival_ns $iterm}]] - $arrival}]
  set count [expr {max(0, int(round(($target - $arrival) / max($step, 0.02))) - 1)}]
  delay_inputs $inputs $count
  estimate_parasitics -placement
  return [tcl::mathfunc::min {*}[lmap iterm $pins {clock_arrival_ns $iterm}]]
}

# Mean insertion of a hardened block's registers at the slow corner, from
# the clock tree arcs of its timing view.
proc block_insertion_ns {block} {
  set library [exec cat build/$block/views/${block}_slow.lib]
  set values {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $library]
    if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $library match value]} {
      error "clock: the timing view of $block has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Line the tiles' registers up with the top's. When the tile trunk cannot
# be as fast as that needs, delay the root of the registers' tree instead.
set tile_insertion [block_insertion_ns [lindex $hard_blocks 0]]
set tile_arrival [tcl::mathfunc::min {*}[lmap iterm $tile_pins {clock_arrival_ns $iterm}]]
set register_roots {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend register_roots $iterm
  }
}
puts "clock: the registers' tree starts at [lmap iterm $register_roots {[$iterm getInst] getName}]"
set lag [expr {$tile_arrival + $tile_insertion - $register_mean}]
if {$lag > 0.05} {
  set reference [lindex $register_roots 0]
  pad_trunk [list $reference] [expr {[clock_arrival_ns $reference] + $lag}] $register_roots
  set register_mean [register_mean_ns]
}
set tile_arrival [pad_trunk $tile_pins [expr {$register_mean - $tile_insertion}] [list [$trunk_first findITerm A]]]
puts [format "clock: registers %.3f ns, tile pins %.3f ns, tile registers %.3f ns" \
  $register_mean $tile_arrival [expr {$tile_arrival + $tile_insertion}]]

foreach item $sram_trunks {
  lassign $item iterm first
  set target [expr {$register_mean - $sram_clock_lead}]
  set arrival [pad_trunk [list $iterm] $target [list [$first findITerm A]]]
  puts [format "clock: [[$iterm getInst] getName] %.3f ns for a target of %.3f ns" $arrival $target]
}
detailed_placement
