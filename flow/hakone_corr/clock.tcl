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

# Split the builder's wide leaves and its buffers over the fanout limit. Below
# the clock gates the builder left leaves of eight registers up to 840 um
# apart and root buffers driving 16 loads, which broke the clock slew and
# fanout limits. Each extra group of loads gets a copy of its buffer, driven
# by the same net, so every register keeps its number of buffer levels.
set leaf_span_limit 100.0
set clock_fanout_limit 8

# a span wider than the die, which still fits the database's integer units
set no_span_limit 10000.0

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Halve a list of loads along its wider side until every group fits.
proc load_groups {loads span_limit fanout_limit} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [iterm_xy $load] 0}]
  set ys [lmap load $loads {lindex [iterm_xy $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout_limit && $width + $height <= [dbu $span_limit]} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [iterm_xy $load] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [load_groups $first $span_limit $fanout_limit] [load_groups $second $span_limit $fanout_limit]]
}

proc split_clock_net {net} {
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  if {[llength $loads] == 0} {
    return 0
  }
  set span_limit [expr {$leaf ? $::leaf_span_limit : $::no_span_limit}]
  set groups [load_groups $loads $span_limit $::clock_fanout_limit]
  if {[llength $groups] < 2} {
    return 0
  }
  set input_net [[$buffer findITerm A] getNet]
  set copy 0
  foreach group [lrange $groups 1 end] {
    set name "[$buffer getName]_split_$copy"
    incr copy
    set clone [odb::dbInst_create $::db_block [$buffer getMaster] $name]
    set xs [lmap load $group {lindex [iterm_xy $load] 0}]
    set ys [lmap load $group {lindex [iterm_xy $load] 1}]
    $clone setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input_net
    set clone_net [odb::dbNet_create $::db_block "${name}_net"]
    $clone_net setSigType CLOCK
    [$clone findITerm X] connect $clone_net
    foreach load $group {
      $load disconnect
      $load connect $clone_net
    }
  }
  return [expr {[llength $groups] - 1}]
}

# Work from the leaves up, because each split adds loads to the net above.
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]]} {
      continue
    }
    incr added [split_clock_net $net]
  }
  puts "clock: split pass $pass added $added buffers"
  if {$added == 0} {
    break
  }
}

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

# Clock the column bus registers about 0.3 ns late. Their inputs come through
# the column equalizers' products, sum and rounding, the deepest logic of the
# top, while their outputs reach u_tile0's column pins over a short wire
# against a 3.8 ns input budget, so the lag moves slack to where it is short.
set column_lag 0.3
set column_pins [dict create]
foreach inst [$db_block getInsts] {
  if {[string match {col_bus*_reg} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    dict lappend column_pins [[$clock_pin getNet] getName] $clock_pin
  }
}
set column_before [expr {[tcl::mathfunc::max {*}[lmap iterm [concat {*}[dict values $column_pins]] {clock_arrival_ns $iterm}]]}]
dict for {net_name pins} $column_pins {
  delay_inputs $pins [expr {int(round($column_lag / 0.11))}]
}
estimate_parasitics -placement
set column_after [lmap iterm [concat {*}[dict values $column_pins]] {clock_arrival_ns $iterm}]
puts [format "clock: [llength $column_after] column bus registers moved from %.3f ns to %.3f-%.3f ns" \
  $column_before [tcl::mathfunc::min {*}$column_after] [tcl::mathfunc::max {*}$column_after]]

# Rebuild each reset net as a balanced tree. Placement buffered the core
# reset as a chain of sg13g2_buf_1 cells, eight levels deep, which took 5.3 ns
# and broke the one-period bound on rst_n in scan shift, where test_mode
# passes the pin around its synchronizer.
set reset_tree_threshold 64
set reset_tree_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the loads behind a net and the buffers on the way to them
proc loads_through_buffers {net loads_name buffers_name} {
  upvar $loads_name loads
  upvar $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst getMaster] getType] eq "CORE"} {
      lappend buffers $inst
      loads_through_buffers [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

set reset_roots [dict create]
foreach inst [$db_block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set net [$reset_pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set reset_roots [$net getName] $net
}

set tree_count 0
dict for {name root} $reset_roots {
  set loads {}
  set buffers {}
  loads_through_buffers $root loads buffers
  if {[llength $loads] <= $reset_tree_threshold} {
    continue
  }

  # take the old buffers out
  foreach load $loads {
    $load disconnect
  }
  foreach buffer $buffers {
    set output_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output_net ne "NULL" && $output_net ne $root} {
      odb::dbNet_destroy $output_net
    }
  }

  # group the loads by place, eight to a buffer, level by level
  set level 0
  while {[llength $loads] > $clock_fanout_limit} {
    set inputs {}
    set index 0
    foreach group [load_groups $loads $no_span_limit $clock_fanout_limit] {
      set buffer_name "reset_tree_${tree_count}_${level}_$index"
      incr index
      set buffer [odb::dbInst_create $db_block $reset_tree_buffer $buffer_name]
      set xs [lmap load $group {lindex [iterm_xy $load] 0}]
      set ys [lmap load $group {lindex [iterm_xy $load] 1}]
      $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $db_block "${buffer_name}_net"]
      [$buffer findITerm X] connect $group_net
      foreach load $group {
        $load connect $group_net
      }
      lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
    incr level
  }
  foreach load $loads {
    $load connect $root
  }
  puts "clock: reset net $name rebuilt as a tree of $level levels, [llength $buffers] old buffers removed"
  incr tree_count
}
detailed_placement
