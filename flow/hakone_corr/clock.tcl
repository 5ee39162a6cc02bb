# hakone_corr clock tree

# location of a pin, or of its instance
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# centre of the bounding box of some pins
proc pin_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# input pins on a net
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Collect the loads behind a net and the buffers on the way. A buffer with an
# open output, such as a spare, counts as a load.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend buffers $inst
      lassign [loads_through_buffers [[$inst findITerm X] getNet]] further_loads further_buffers
      lappend loads {*}$further_loads
      lappend buffers {*}$further_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# halve loads along the wider side down to the limit
proc load_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [iterm_xy $load] 0}]
  set ys [lmap load $loads {lindex [iterm_xy $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [iterm_xy $load] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [load_groups $first $limit] [load_groups $second $limit]]
}

# nearest free site for a cell centred on a point
proc row_point {master x y} {
  set width [$master getWidth]
  set best {}
  set best_distance inf
  foreach box $::row_boxes {
    lassign $box origin low bottom high top
    set first [expr {$origin + int(ceil(double($low - $origin) / $::site_width)) * $::site_width}]
    set last [expr {$origin + (($high - $width - $origin) / $::site_width) * $::site_width}]
    if {$last < $first} {
      continue
    }
    set left [expr {$origin + int(round(double($x - $width / 2 - $origin) / $::site_width)) * $::site_width}]
    set left [expr {min(max($left, $first), $last)}]
    set distance [expr {abs($left + $width / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $left $bottom]
    }
  }
  return $best
}

# region of the top that holds a point
proc region_of_point {x y} {
  if {$y < $::corridor_top} {
    set k 0
    foreach split $::corridor_splits {
      if {$x >= $split} {
        incr k
      }
    }
    return corridor_$k
  }
  if {$x >= $::bank_west} {
    return bank_channel
  }
  if {$x >= $::arm_split} {
    return arm_middle
  }
  return arm_west
}

# clock buffer near a point, returning its output net
proc add_clock_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::db_block $master $name]
  $inst setLocation {*}[row_point $master $x $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::db_block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# buffered run between two points, vertical leg first
proc clock_run {name input_net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / double([dbu $::trunk_step]))))}]
  set net $input_net
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y1 > $y0 ? $y0 + $along : $y0 - $along}]
    } else {
      set x [expr {$x1 > $x0 ? $x0 + $along - $rise : $x0 - $along + $rise}]
      set y $y1
    }
    set net [add_clock_buffer ${name}_$i $::trunk_master $net $x $y]
  }
  return $net
}

# legalize and report clock cell moves
proc legalize_clock_cells {} {
  set before [dict create]
  foreach inst [$::db_block getInsts] {
    if {[string match {clkbuf_*} [$inst getName]] || [string match {clock_*} [$inst getName]] ||
        [[$inst getMaster] getName] eq $::clock_gate_cell} {
      dict set before $inst [$inst getLocation]
    }
  }
  detailed_placement
  set farthest 0
  set far 0
  dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > [dbu 20.0]} {
      incr far
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [format "%s from %.1f %.1f" [$inst getName] [microns $x] [microns $y]]
    }
  }
  puts [format "clock: legalization moved %d clock cells over 20 um, the farthest %.1f um (%s)" \
    $far [microns $farthest] [expr {$farthest > 0 ? $farthest_name : "none"}]]
}

# Estimate again and update the arrivals, which the queries below only read.
proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# arrival at a pin at the slow corner, midway between early and late, in ns
proc arrival_ns {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk slow]} {
    error "clock: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {[dict get $arrival clk slow] * 1e9}]
}

proc mean_arrival_ns {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival_ns $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# pad chain in front of some pins of one net, replacing any old one
proc set_pads {name pins masters old_pads} {
  if {[llength $old_pads] > 0} {
    set net [[[lindex $old_pads 0] findITerm A] getNet]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    foreach pad $old_pads {
      set output_net [[$pad findITerm X] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output_net
    }
  }
  set net [[lindex $pins 0] getNet]
  lassign [iterm_xy [lindex $pins 0]] x y
  set pads {}
  set index 0
  foreach master $masters {
    set net [add_clock_buffer ${name}_$index [$::database findMaster $master] $net $x $y]
    lappend pads [[$net getFirstOutput] getInst]
    incr index
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $pads
}

# Pad groups of pins, each {name inputs sinks offset}, until the mean
# arrival of each group's sinks at the slow corner, plus its offset, meets
# the target within 15 ps. A miss smaller than a step is left to the trim
# buffer, and one it cannot take up stays.
proc balance {groups target} {
  for {set round 0} {$round < 8} {incr round} {
    update_timing
    set changed 0
    set arrivals {}
    foreach group $groups {
      lassign $group name inputs sinks offset
      set arrival [expr {[mean_arrival_ns $sinks] + $offset}]
      lappend arrivals $arrival
      set miss [expr {$target - $arrival}]
      if {abs($miss) <= 0.015} {
        continue
      }

      # time each part of the chain in place
      set pads [expr {[dict exists $::group_pads $name] ? [dict get $::group_pads $name] : {}}]
      set delays $::nominal_delays
      set part_delays [dict create]
      set chain_delay 0.0
      set last_index [expr {[llength $pads] - 1}]
      set index 0
      foreach pad $pads {
        set output_arrival [arrival_ns [$pad findITerm X]]
        set input_arrival [arrival_ns [$pad findITerm A]]
        if {$index == 0} {
          set part first
        } elseif {$index == $last_index} {
          set part last
        } elseif {$index == $last_index - 1} {
          set part trim
        } elseif {[[$pad getMaster] getName] eq $::pad_bulk} {
          set part bulk
        } else {
          set part step
        }
        dict lappend part_delays $part [expr {$output_arrival - $input_arrival}]
        set chain_delay [expr {$chain_delay + $output_arrival - $input_arrival}]
        incr index
      }
      dict for {part values} $part_delays {
        dict set delays $part [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }

      # plan the bulk and step counts
      set rest [expr {$chain_delay + $miss - [dict get $delays first] - [dict get $delays last] - [dict get $delays trim]}]
      set plan_bulk [expr {max(0, int(floor(($rest - 0.05) / [dict get $delays bulk])))}]
      set rest [expr {$rest - $plan_bulk * [dict get $delays bulk]}]
      set plan [list $plan_bulk [expr {max(0, int(round($rest / [dict get $delays step])))}]]

      # trim first, then a step more or less
      if {[llength $pads] > 0} {
        set masters [lmap pad $pads {[$pad getMaster] getName}]
        set bulk [llength [lsearch -all $masters $::pad_bulk]]
        set steps [expr {[llength $masters] - 3 - $bulk}]
        if {abs($miss) < 0.6 * [dict get $delays step] || $plan eq [list $bulk $steps]} {
          set position [expr {[lsearch $::trim_order [lindex $masters end-1]] + ($miss > 0 ? 1 : -1)}]
          if {$position >= 0 && $position < [llength $::trim_order]} {
            [lindex $pads end-1] swapMaster [$::database findMaster [lindex $::trim_order $position]]
            incr changed
            continue
          }
          if {abs($miss) < 0.6 * [dict get $delays step]} {
            continue
          }
          set plan [list $bulk [expr {max(0, $steps + ($miss > 0 ? 1 : -1))}]]
          if {$plan eq [list $bulk $steps]} {
            continue
          }
        }
      }

      # rebuild the chain
      set masters [concat $::pad_first [lrepeat [lindex $plan 0] $::pad_bulk] \
        [lrepeat [lindex $plan 1] $::pad_step] sg13g2_buf_2 $::pad_last]
      dict set ::group_pads $name [set_pads clock_pad_[regsub -all {\W+} $name _] $inputs $masters $pads]
      incr changed
    }
    puts [format "clock: round %d, %d groups from %.3f to %.3f ns against %.3f ns, %d chains changed" \
      $round [llength $groups] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $changed]
    if {$changed == 0} {
      break
    }
  }
}

# database and limits
set database [ord::get_db]
set db_block [ord::get_db_block]
set clock_fanout_limit 8

# take the macro clock pins off clk
set clock_port [$db_block findBTerm clk]
set root_net [$clock_port getNet]
set tile_pins {}
set sram_pins {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  $iterm disconnect
  if {[$master getName] in $hard_blocks} {
    lappend tile_pins [list [lindex [iterm_xy $iterm] 0] $iterm]
  } else {
    lappend sram_pins $iterm
  }
}
set tile_pins [lmap item [lsort -integer -index 0 $tile_pins] {lindex $item 1}]
puts "clock: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins taken off clk"

# Cut the rows at the placement blockages, which are the SRAM halos and the
# notch. The rows themselves run on through the halos.
set site_width [[[lindex [$db_block getRows] 0] getSite] getWidth]
set row_boxes {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$db_block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {[$cut xMin] > $low} {
        lappend kept [list $low [expr {min($high, [$cut xMin])}]]
      }
      if {[$cut xMax] < $high} {
        lappend kept [list [expr {max($low, [$cut xMax])}] $high]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece low high
    lappend row_boxes [list [$box xMin] $low [$box yMin] $high [$box yMax]]
  }
}

# find the notch corner
set core_box [$db_block getCoreArea]
set outline [[$db_block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  if {[$point getX] > [$core_box xMin] && [$point getX] < [$core_box xMax] &&
      [$point getY] > [$core_box yMin] && [$point getY] < [$core_box yMax]} {
    set notch_x [$point getX]
  }
}
if {![info exists notch_x]} {
  error "clock: the core outline has no notch"
}

# find the corridor, the rows that reach under the notch
set corridor_top 0
set corridor_bottom [$core_box yMax]
foreach box $row_boxes {
  lassign $box origin low bottom high top
  set corridor_bottom [expr {min($corridor_bottom, $bottom)}]
  if {$high > $notch_x} {
    set corridor_top [expr {max($corridor_top, $top)}]
  }
}

# find the banks' west edge
set bank_west $notch_x
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}

# Split the top into regions: the arm west of the banks in two halves, the
# channel between the banks, and one corridor segment above each tile.
set arm_split [expr {([$core_box xMin] + $bank_west) / 2}]
set corridor_splits {}
for {set k 1} {$k < [llength $tile_pins]} {incr k} {
  set west_box [[[lindex $tile_pins [expr {$k - 1}]] getInst] getBBox]
  set east_box [[[lindex $tile_pins $k] getInst] getBBox]
  lappend corridor_splits [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
}
set regions {arm_west arm_middle bank_channel}
for {set k 0} {$k < [llength $tile_pins]} {incr k} {
  lappend regions corridor_$k
}
puts [format "clock: corridor %.2f to %.2f um, arm split at %.2f um, banks from %.2f um" \
  [microns $corridor_bottom] [microns $corridor_top] [microns $arm_split] [microns $bank_west]]

# sort the registers and clock gates on clk by region
set region_registers [dict create]
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $clock_gate_cell} {
    lappend gates $inst
  } elseif {[$inst findITerm CLK] eq $iterm && ![is_buffer $inst]} {
    dict lappend region_registers [region_of_point {*}[iterm_xy $iterm]] $iterm
  } else {
    error "clock: [$inst getName]/[[$iterm getMTerm] getName] on clk is neither a register nor a clock gate"
  }
}

# Copy each clock gate once for every further region that its registers
# reach, and place each copy at the centre of its own registers. The region
# with most of them keeps the original.
set region_gates [dict create]
set gated_nets {}
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  set loads [dict create]
  foreach iterm [input_pins $output_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      error "clock: [$gate getName] drives another clock gate"
    }
    dict lappend loads [region_of_point {*}[iterm_xy $iterm]] $iterm
  }
  set home [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {region iterms} $loads {llength $iterms}]] 0]
  dict for {region iterms} $loads {
    if {$region eq $home} {
      set copy $gate
      set copy_net $output_net
    } else {
      set copy [odb::dbInst_create $db_block [$gate getMaster] "[$gate getName]_$region"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $db_block "[$output_net getName]_$region"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    $copy setLocation {*}[row_point [$copy getMaster] {*}[pin_centre $iterms]]
    $copy setPlacementStatus PLACED
    dict lappend region_gates $region $copy
    lappend gated_nets [list $copy_net $region]
  }
  puts "clock: [$gate getName] serves [dict size $loads] regions ([join [dict keys $loads] {, }])"
}

# place the root buffer below the clock pin
set trunk_master [$database findMaster sg13g2_buf_16]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_point [row_point $trunk_master [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMin]]
set root_out [add_clock_buffer clock_root $trunk_master $root_net {*}$root_point]

# Space the trunk buffers 400 um apart. This takes fewer stages than the
# builder's 150 um and keeps the slew under 100 ps at the slow corner.
set trunk_step 400.0

# run down to a junction in the corridor
set junction_point [list [lindex $root_point 0] [expr {($corridor_bottom + $corridor_top) / 2}]]
set junction_net [clock_run clock_junction $root_out $root_point $junction_point]

# run a trunk to a hub in each region
set tap_master [$database findMaster sg13g2_buf_8]
set tree_nets {}
set groups {}
set hubs [dict create]
foreach region $regions {
  set registers [expr {[dict exists $region_registers $region] ? [dict get $region_registers $region] : {}}]
  set gate_pins [expr {[dict exists $region_gates $region] ?
    [lmap gate [dict get $region_gates $region] {$gate findITerm CLK}] : {}}]
  if {[llength $registers] + [llength $gate_pins] == 0} {
    continue
  }
  if {[string match corridor_* $region]} {
    set start_point $junction_point
    set start_net $junction_net
  } else {
    set start_point $root_point
    set start_net $root_out
  }
  set hub_point [pin_centre [concat $registers $gate_pins]]
  set hub_net [clock_run clock_$region $start_net $start_point $hub_point]
  dict set hubs $region [list $hub_net $hub_point]

  # add the register tap
  if {[llength $registers] > 0} {
    set tap_net [add_clock_buffer clock_tap_$region $tap_master $hub_net {*}[pin_centre $registers]]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tree_nets [$tap_net getName]
    lappend groups [list registers_$region [[[$tap_net getFirstOutput] getInst] findITerm A] $tap_net 0.0 $region]
  }

  # add the clock gate feed
  if {[llength $gate_pins] > 0} {
    set feed_net [add_clock_buffer clock_gates_$region $tap_master $hub_net {*}[pin_centre $gate_pins]]
    foreach iterm $gate_pins {
      $iterm disconnect
      $iterm connect $feed_net
    }
    if {[llength $gate_pins] > 1} {
      lappend tree_nets [$feed_net getName]
    }
  }
  puts "clock: $region has [llength $registers] registers and [llength $gate_pins] clock gates"
}

# list the gated nets
foreach item $gated_nets {
  lassign $item net region
  set gate [[$net getFirstOutput] getInst]
  lappend groups [list [$gate getName] [$gate findITerm CLK] $net 0.0 $region]
  lappend tree_nets [$net getName]
}

# Build the tile trunk from the junction as an H along the corridor's first
# row: one buffer midway between the outer tile pins, one midway between
# each pair and one beside each pin.
set tile_x [lmap iterm $tile_pins {lindex [iterm_xy $iterm] 0}]
set trunk_y [expr {[lindex [iterm_xy [lindex $tile_pins 0]] 1] + [dbu 6.0]}]
set centre_point [list [expr {([lindex $tile_x 0] + [lindex $tile_x end]) / 2}] $trunk_y]
set centre_net [clock_run clock_tiles $junction_net $junction_point $centre_point]
foreach {west east} {0 1 2 3} {
  set half_point [list [expr {([lindex $tile_x $west] + [lindex $tile_x $east]) / 2}] $trunk_y]
  set half_net [clock_run clock_tiles_$west$east $centre_net $centre_point $half_point]
  foreach index [list $west $east] {
    set pin [lindex $tile_pins $index]
    $pin connect [clock_run clock_tile_$index $half_net $half_point [list [lindex $tile_x $index] $trunk_y]]
  }
}

# run each SRAM's clock from the hub of its region
foreach pin $sram_pins {
  set name [regsub -all {\W+} [[$pin getInst] getName] _]
  set pin_point [iterm_xy $pin]
  set region [region_of_point {*}[row_point $trunk_master {*}$pin_point]]
  lassign [dict get $hubs $region] hub_net hub_point
  $pin connect [clock_run clock_$name $hub_net $hub_point $pin_point]
}

# Build the register, gate feed and gated trees and the reg_clk tree. Only
# the listed nets get a tree, so the trunk stays as placed.
set register_clock_net [[$db_block findBTerm reg_clk] getNet]
lappend tree_nets [$register_clock_net getName]
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_size $clock_fanout_limit \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 150

# No dummy loads, because the builder finds no layout for its dummy
# inverter on this kit (CTS-0118).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# Split every tree buffer over the fanout limit. The builder gives the roots
# of some small gated trees 16 loads. Each extra group of loads gets a copy
# of the buffer on the same input net, so no register gains a level.
set split_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach net [$db_block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set copy 0
    foreach loads [lrange [load_groups [input_pins $net] $clock_fanout_limit] 1 end] {
      set copy_net [add_clock_buffer "[$buffer getName]_split_$copy" [$buffer getMaster] \
        [[$buffer findITerm A] getNet] {*}[pin_centre $loads]]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copy
      incr added
    }
  }
  incr split_count $added
  if {$added == 0} {
    break
  }
}
puts "clock: $split_count buffers added to keep the trees within the fanout limit"

# Move every tree buffer to the centre of its loads before legalization,
# the leaves first and then level by level up to the roots. The builder lays
# each tree out as an H over its region's bounding box, and the branch
# points that fall on an SRAM, its halo or the notch would otherwise be
# legalized up to 270 um away.
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach net [$db_block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set place [row_point [$buffer getMaster] {*}[pin_centre [input_pins $net]]]
    if {$place ne [$buffer getLocation]} {
      $buffer setLocation {*}$place
      incr moved
    }
  }
  puts "clock: pass $pass moved $moved tree buffers to the centre of their loads"
  if {$moved == 0} {
    break
  }
}
legalize_clock_cells

# read the tile insertion from its timing view
set tile_block [lindex $hard_blocks 0]
set tile_library [exec cat build/$tile_block/views/${tile_block}_slow.lib]
set tile_insertions {}
foreach kind {min max} {
  set arc_start [string first "timing_type : ${kind}_clock_tree_path;" $tile_library]
  if {$arc_start < 0 ||
      ![regexp -start $arc_start {cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $tile_library match insertion]} {
    error "clock: the timing view of $tile_block has no ${kind}_clock_tree_path"
  }
  lappend tile_insertions $insertion
}
set tile_insertion [expr {([lindex $tile_insertions 0] + [lindex $tile_insertions 1]) / 2}]

# A tile pin is due the tile's own insertion before the registers, and an
# SRAM pin leads them by sram_clock_lead.
foreach pin $tile_pins {
  lappend groups [list [[$pin getInst] getName] $pin $pin $tile_insertion ""]
}
foreach pin $sram_pins {
  lappend groups [list [[$pin getInst] getName] $pin $pin $sram_clock_lead ""]
}

# time every group as it stands, the column bus registers aside
set_propagated_clock [all_clocks]
update_timing
set balanced {}
set arrivals [dict create]
set region_groups [dict create]
foreach group $groups {
  lassign $group name input source offset region
  if {$source eq $input} {
    set sinks [list $input]
  } else {
    set sinks [lmap iterm [lindex [loads_through_buffers $source] 0] {
      expr {[string match col_bus* [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
  }
  lappend balanced [list $name [list $input] $sinks $offset]
  dict set arrivals $name [expr {[mean_arrival_ns $sinks] + $offset}]
  if {$region ne ""} {
    dict lappend region_groups $region $name
  }
}

# A pad chain starts with a sg13g2_buf_4 and ends with a sg13g2_buf_8, so
# that its load on the shared net and its drive into the group stay the
# same whatever lies between. Delay cells give the bulk, buffers the steps
# and one trim buffer the last few picoseconds. The nominal delays in ns at
# the slow corner serve only until a chain can be timed in place.
set pad_first sg13g2_buf_4
set pad_last sg13g2_buf_8
set pad_bulk sg13g2_dlygate4sd3_1
set pad_step sg13g2_buf_2
set trim_order {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set nominal_delays [dict create first 0.10 last 0.12 bulk 0.60 step 0.10 trim 0.10]

# Take the latest group with the shortest chain as the target for all, and
# delay each hub in common first with delay cells, so that the latest group
# of its region keeps half a nanosecond or less of its own.
set pad_floor 0.40
set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] + $pad_floor}]
set group_pads [dict create]
dict for {region names} $region_groups {
  set latest [tcl::mathfunc::max {*}[lmap name $names {dict get $arrivals $name}]]
  set bulk [expr {int(($target - $latest - 0.5) / [dict get $nominal_delays bulk])}]
  if {$bulk > 0} {
    set hub_net [lindex [dict get $hubs $region] 0]
    set_pads clock_pad_$region [input_pins $hub_net] [concat $pad_first [lrepeat $bulk $pad_bulk] $pad_last] {}
  }
  puts [format "clock: %s hub delayed by %d delay cells, its latest group at %.3f ns" $region [expr {max(0, $bulk)}] $latest]
}

# pad each group, legalize and pad again
balance $balanced $target
legalize_clock_cells
balance $balanced $target

# report the groups
update_timing
foreach group $balanced {
  lassign $group name inputs sinks offset
  set chain [expr {[dict exists $group_pads $name] ? [dict get $group_pads $name] : {}}]
  puts [format "clock: %-44s %.3f ns at the slow corner, %d pads" $name [expr {[mean_arrival_ns $sinks] + $offset}] \
    [llength $chain]]
}

# Clock the column bus registers late, behind two buffers on each of their
# leaves, to move slack to their inputs. These come through the column
# equalizers' sum and rounding, the deepest logic of the top, while the
# outputs reach u_tile0's column pins over a short wire against the tile's
# 3.8 ns input budget.
set column_pins [dict create]
foreach inst [$db_block getInsts] {
  if {[string match {col_bus*_reg} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    dict lappend column_pins [[$clock_pin getNet] getName] $clock_pin
  }
}
set column_before [mean_arrival_ns [concat {*}[dict values $column_pins]]]
set index 0
dict for {net_name pins} $column_pins {
  set_pads clock_pad_column_$index $pins {sg13g2_buf_2 sg13g2_buf_8} {}
  incr index
}
legalize_clock_cells
update_timing
set column_arrivals [lmap iterm [concat {*}[dict values $column_pins]] {arrival_ns $iterm}]
puts [format "clock: %d column bus registers moved from %.3f ns to %.3f-%.3f ns on %d leaves" \
  [llength $column_arrivals] $column_before [tcl::mathfunc::min {*}$column_arrivals] \
  [tcl::mathfunc::max {*}$column_arrivals] $index]

# Rebuild each reset net of over 64 loads as a balanced tree. In run record
# 08 placement had buffered the core reset as a chain of sg13g2_buf_1 cells,
# eight levels deep, which took 5.3 ns and broke the one-period bound on
# rst_n in scan shift, where test_mode passes the pin around its synchronizer.
set reset_tree_threshold 64

# Give each reset-tree buffer 7 loads, one under the fanout limit, because
# the route stage's antenna repair can add a diode to a tree net. In run
# record 10 a diode took one net to 9 loads, and the ECO split it with a
# weak buffer that made the reset into u_tile3 miss setup. With 7 loads no
# split was needed in run record 11, and that reset meets setup with
# +1.489 ns in flat timing.
set reset_fanout [expr {$clock_fanout_limit - 1}]
set reset_tree_master [$database findMaster sg13g2_buf_8]

# find the reset roots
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

# rebuild each large reset net
set tree_count 0
dict for {name root} $reset_roots {
  lassign [loads_through_buffers $root] loads buffers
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

  # group the loads by place, level by level
  set level 0
  while {[llength $loads] > $reset_fanout} {
    set inputs {}
    set index 0
    foreach group [load_groups $loads $reset_fanout] {
      set buffer_name "reset_tree_${tree_count}_${level}_$index"
      incr index
      set buffer [odb::dbInst_create $db_block $reset_tree_master $buffer_name]
      $buffer setLocation {*}[row_point $reset_tree_master {*}[pin_centre $group]]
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

  # drive the top level beside the root's driver
  set driver [$root getFirstOutput]
  set point [expr {$driver ne "NULL" ? [iterm_xy $driver] : [pin_centre $loads]}]
  set top_net [add_clock_buffer "reset_tree_${tree_count}_root" [$database findMaster sg13g2_buf_16] $root {*}$point]
  $top_net setSigType SIGNAL
  foreach load $loads {
    $load connect $top_net
  }
  puts "clock: reset net $name rebuilt as a tree of [expr {$level + 1}] levels, [llength $buffers] old buffers removed"
  incr tree_count
}
detailed_placement

# Repair the enable and test enable nets, which the gate copies load beyond
# the slew, capacitance and fanout limits. This comes last, because before
# the trees are built the repair buffers the gated clock nets as signals.
estimate_parasitics -placement
repair_design
detailed_placement

# count clock buffers and check the fanout limit
set clock_buffers 0
set over_limit 0
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    incr clock_buffers
  }
  set fanout [llength [input_pins $net]]
  if {$fanout > $clock_fanout_limit} {
    puts "clock: [$net getName] drives $fanout loads, over the limit of $clock_fanout_limit"
    incr over_limit
  }
}
puts "clock: $clock_buffers clock buffers, $over_limit clock nets over the fanout limit"
