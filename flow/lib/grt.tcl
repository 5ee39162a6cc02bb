# Global route stage

source flow/lib/load.tcl
load_stage cts
cut_scan_enable_paths
set reports $out/reports

# Protect the pins of hardened blocks, whose abstracts carry no antenna
# figures. Each input of a block and each gate that a block drives gets a
# diode beside it, because check_antennas cannot see the nets inside.
set diodes 0
set block_links 0
set block_link_reach 40.0
set diode_master [[ord::get_db] findMaster $antenna_cell]
set db_block [ord::get_db_block]
set row_boxes [lmap row [$db_block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax]
}]

# Move a point onto the nearest row, since the blocks and their channels have none.
proc nearest_row_point {x y} {
  set best {}
  set best_distance inf
  foreach box $::row_boxes {
    lassign $box row_low row_y row_high
    set row_x [expr {min(max($x, $row_low), $row_high - 1000)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock] || [lsearch $hard_blocks [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # Skip a short net that joins only block pins, such as the column bus
    # across a channel. The channels have no rows, so its diode went to the
    # corridor, and the legs up to it overfilled the channel's vertical
    # tracks. Its top-level wire is a straight Metal3 run of about 20 um, and
    # the driving block's output buffer is its discharge path.
    set block_only 1
    set pin_xs {}
    set pin_ys {}
    foreach pin [$net getITerms] {
      if {![[[$pin getInst] getMaster] isBlock]} {
        set block_only 0
      }
      lassign [$pin getAvgXY] found x y
      lappend pin_xs $x
      lappend pin_ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs] +
                    [tcl::mathfunc::max {*}$pin_ys] - [tcl::mathfunc::min {*}$pin_ys]}]
    if {$block_only && [llength [$net getBTerms]] == 0 && $span < [dbu $block_link_reach]} {
      if {[$iterm isInputSignal]} {
        incr block_links
      }
      continue
    }

    set targets {}
    if {[$iterm isInputSignal]} {
      lappend targets $iterm
    } else {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set diode [odb::dbInst_create $db_block $diode_master "block_diode_$diodes"]
      $diode setLocation {*}[nearest_row_point $x $y]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
if {$diodes > 0} {
  global_connect
  detailed_placement
  puts "grt: $diodes diodes beside the pins of hardened blocks"
}
if {$block_links > 0} {
  puts "grt: $block_links short nets between blocks left without a diode"
}

# Hold back part of each layer's tracks for the detailed router.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
  write_db $out/grt_failed.odb
  error "grt: global route failed, database in grt_failed.odb: $message"
}

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage grt_before_repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt [list "block_diodes $diodes"]
write_db $out/grt.odb
puts "grt: $design written to $out/grt.odb"
