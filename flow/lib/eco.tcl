# ECO stage

source flow/lib/load.tcl
source flow/lib/diodes.tcl
load_stage route
cut_scan_enable_paths
set reports $out/reports
set db_block [ord::get_db_block]

# The level's edits run on the routed database with the route stage's parasitics.
# Only new cells and the cells that an edit resized may move, and only the
# nets whose pins or cells changed lose their wires and are routed again.

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort $pins]
}

# A level without edits passes the routed database on unchanged.
source flow/$block/eco.tcl
if {[info procs eco_edits] eq ""} {
  write_db $out/eco.odb
  puts "eco: no edits, $design written to $out/eco.odb"
} else {
  # Repair on the route stage's parasitics. Extracting here instead dropped
  # the router's patches and left non-orthogonal wires at macro pins, which
  # stopped the detailed router (DRT-1010).
  foreach corner $timing_corners {
    read_spef -corner $corner $out/route_$corner.spef
  }

  # note what stands before the edits
  set instances_before [dict create]
  foreach inst [$db_block getInsts] {
    dict set instances_before [$inst getName] [instance_state $inst]
  }
  set nets_before [dict create]
  foreach net [$db_block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  # Route globally once, so that the incremental router starts from a global
  # route of every net, then track the edits.
  remove_fillers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  global_route -start_incremental
  set eco_start [llength [$db_block getInsts]]
  eco_edits

  # diodes for the macro pins and cells that the edits added
  set macro_diodes [protect_macro_nets eco_diode]
  if {[dict get $macro_diodes added] > 0} {
    global_connect
  }
  puts "eco: macro edge diodes $macro_diodes"

  # Legalize the new and resized cells around the others, which stay locked.
  set locked {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net whose pins changed or whose cells moved.
  set changed_insts [dict create]
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst]} {
      dict set changed_insts $name 1
    }
  }
  set rerouted 0
  foreach net [$db_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: [expr {[llength [$db_block getInsts]] - $eco_start}] instances added, [dict size $changed_insts] placed or changed, $rerouted nets to route"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set rounds 0
  while {$rounds < 3 && [check_antennas] > 0} {
    repair_antennas $antenna_cell -iterations 5
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
  }
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    write_db $out/eco_failed.odb
    error "eco: the design has unrouted nets, database in eco_failed.odb"
  }

  write_db $out/eco.odb
  puts "eco: $design written to $out/eco.odb"

  # extract after writing, as the route stage does
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_by_corner eco
  set router_violations [regexp -all -line {^\s*violation type:} [exec cat $reports/eco_drc.rpt]]
  report_stage eco [list "router_violations $router_violations" "antenna_nets $antenna_nets" "antenna_rounds $rounds"]
}
