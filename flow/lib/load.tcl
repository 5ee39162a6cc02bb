# Stage setup

source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
set block $::env(FLOW_BLOCK)
source flow/$block/setup.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef [sram_lef $macro]
  }
  foreach hard_block $::hard_blocks {
    read_lef build/$hard_block/views/$hard_block.lef
  }
}

# Load one corner only when writing timing views, because a view written with
# both corners loaded takes the slow clock-to-output at the fast corner too.
proc read_timing_views {{corners {slow fast}}} {
  set ::timing_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach macro $::macros {
      read_liberty -corner $corner [sram_lib $macro $corner]
    }
    foreach hard_block $::hard_blocks {
      read_liberty -corner $corner build/$hard_block/views/${hard_block}_$corner.lib
    }
  }
}

# Fail on any SDC name that matches nothing, as sign-off does.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $messages]
  if {$unmatched > 0} {
    error "constraints: $sdc names objects that do not exist ($unmatched warnings)"
  }

  # Leave the scan enable free in the flow, because a net under case analysis
  # is never buffered, and its slew then spoils every cell that it reaches.
  # Sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports $::scan_enable_port]
  set_corner_rc
}

# Sign-off times the slow corner on the extraction rules' capacitance times
# 1.12 and the fast corner on times 0.88, so the flow's estimates and
# extractions scale it the same way at each corner.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# the platform's layer and wire RC, scaled by corner
proc set_corner_rc {} {
  set file [open $::rc_script]
  set lines [split [read $file] \n]
  close $file
  foreach corner $::timing_corners {
    set factor [dict get $::rc_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line match command arguments]} {
        continue
      }
      set at [lsearch -exact $arguments -capacitance]
      if {$at >= 0} {
        lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $factor}]
      }
      $command -corner $corner {*}$arguments
    }
  }
}

# Extract once with the nominal rules and write one SPEF per corner, scaled as
# above. The nominal SPEF serves the typical corner.
proc extract_by_corner {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::out/${name}_typ.spef
  set scale 1.0
  foreach corner {slow fast} {
    set factor [dict get $::rc_scale $corner]
    adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
    set scale $factor
    write_spef $::out/${name}_$corner.spef
  }
  foreach corner $::timing_corners {
    read_spef -corner $corner $::out/${name}_$corner.spef
  }
}

# Stages after the clock tree read the constraints against the built tree.
# Sign-off holds the scan enable by case analysis in every mode, so no path
# from it is ever timed. Stages that repair timing cut those paths too, or
# they would work on paths such as scan_en into the reg_clk flops, which see
# a 10 ps window between clk and reg_clk. The CI check counts unconstrained
# endpoints without this cut.
proc cut_scan_enable_paths {} {
  set_false_path -from [get_ports $::scan_enable_port]
}

proc load_stage {stage} {
  read_db $::out/$stage.odb
  read_timing_views
  if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_routing_layers -signal $::signal_bottom_layer-$::signal_top_layer
  set_dont_use $::dont_use_cells
}

# Liberty's fanout limit, which binds every net on this kit
set fanout_limit 8

# Spread the cells at the block's density, steered by timing. The scan
# enable is kept from the placer's repair, because it gets a tree of its own
# once the flops have their places.
proc place_globally {} {
  set_dont_use $::dont_use_cells
  buffer_ports
  set scan_enable_net [net_after_buffers [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]]
  set_dont_touch [get_nets [$scan_enable_net getName]]
  global_placement -density $::place_density -timing_driven -routability_driven
  unset_dont_touch [get_nets [$scan_enable_net getName]]

  # Relink the chains by location now that the flops have their places.
  stitch_scan_chains location

  source flow/lib/ties.tcl
  source flow/lib/scan_enable.tcl
  source flow/lib/spares.tcl
  global_connect
  estimate_parasitics -placement
}

proc remove_unloaded_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $::tie_high 0] [lindex $::tie_low 0]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "ties: $removed tie cells without a load removed"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Split pins into the fewest groups of at most limit, by place. Each cut
# halves the groups along the longer side, so the groups come out nearly full.
proc group_by_place {iterms limit} {
  set count [llength $iterms]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[pin_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap point [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points] {lindex $point 0}]
  set split [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [group_by_place [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [group_by_place [lrange $sorted $split end] $limit]]
}

# Tracks on the cell grid: 0.48 um across and 0.42 um up on Metal1 to
# Metal5, in place of the platform's tracks, which miss the cells' pins.
proc make_signal_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
