# Clock arrivals by region

source flow/lib/load.tcl
set stage $::env(CLOCK_STAGE)
set corners {slow typ fast}
set slew_limit_ps 150.0

# load all three corners
read_db $out/$stage.odb
read_timing_views $corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
if {$stage eq "cts"} {
  puts "regions: placement parasitics of $out/$stage.odb"
  estimate_parasitics -placement
} else {
  puts "regions: routing $out/$stage.odb globally again for its parasitics"
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

# write netlist and parasitics
if {[info exists ::env(CLOCK_WRITE)]} {
  file mkdir $::env(CLOCK_WRITE)
  write_verilog $::env(CLOCK_WRITE)/$design.v
  estimate_parasitics [expr {$stage eq "cts" ? "-placement" : "-global_routing"}] -spef_file $::env(CLOCK_WRITE)/$design.spef
  puts "regions: netlist and parasitics written to $::env(CLOCK_WRITE)"
}
set db_block [ord::get_db_block]

# find a register's clock region
proc region_of {net} {
  set gated 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list unassigned $gated]
    }
    set inst [$driver getInst]
    if {[regexp {^clock_(?:tap|gates)_(.+)$} [$inst getName] match region]} {
      return [list $region $gated]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
      set gated 1
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list unassigned $gated]
    }
    set net [$input getNet]
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# mean register arrival per corner
puts "regions: timing every register"
set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set parts [dict create]
set all [dict create]
dict for {pin times} $registers {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  lassign [region_of [$iterm getNet]] region gated
  if {[string match col_bus* [$inst getName]]} {
    set kind "column bus"
  } elseif {$gated} {
    set kind gated
  } else {
    set kind free
  }
  dict for {corner time} $times {
    dict lappend parts [list $region $kind $corner] $time
    dict lappend all $corner $time
  }
}

# tile insertion from its view
proc insertion_range {corner} {
  set library [exec cat build/corr_tile/views/corr_tile_$corner.lib]
  set values {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $library]
    if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $library match value]} {
      error "regions: no ${kind}_clock_tree_path value in corr_tile_$corner.lib"
    }
    lappend values [expr {$value * 1e-9}]
  }
  return $values
}

# table of regions
set lines {}
lappend lines [format "%-14s %-10s %6s  %s" Region Kind Count [join [lmap corner $corners {format "%-23s" "$corner min/mean/max"}] " "]]
foreach key [lsort -unique [lmap key [dict keys $parts] {lrange $key 0 1}]] {
  set cells [list [format "%-14s %-10s %6d " {*}$key [llength [dict get $parts [concat $key [lindex $corners 0]]]]]]
  foreach corner $corners {
    set values [dict get $parts [concat $key $corner]]
    lappend cells [format "%7s %7s %7s" [ns [tcl::mathfunc::min {*}$values]] \
      [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [ns [tcl::mathfunc::max {*}$values]]]
  }
  lappend lines [join $cells " "]
}

# macro clock pins
lappend lines "" [format "%-28s %s" "Macro pin" [join [lmap corner $corners {format "%-23s" $corner}] " "]]
set macro_low [dict create]
set macro_high [dict create]
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set tile [expr {[[$inst getMaster] getName] eq "corr_tile"}]
  set pin [get_pins [$inst getName]/[expr {$tile ? "clk" : "A_CLK"}]]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  set cells [list [format "%-28s" [get_full_name $pin]]]
  foreach corner $corners {
    set time [dict get $times $corner]
    if {$tile} {
      lassign [insertion_range $corner] low high
      lappend cells [format "%7s, regs %7s-%-7s" [ns $time] [ns [expr {$time + $low}]] [ns [expr {$time + $high}]]]
      dict lappend macro_low $corner [expr {$time + $low}]
      dict lappend macro_high $corner [expr {$time + $high}]
    } else {
      set values [dict get $all $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend cells [format "%7s, %+.3f on mean" [ns $time] [expr {($time - $mean) * 1e9}]]
    }
  }
  lappend lines [join $cells " "]
}

# Estimate the skew over the macro with each tile's registers spread as the
# clock tree arcs of its view give them. tests/clock/run.sh times them flat.
lappend lines ""
foreach corner $corners {
  set values [dict get $all $corner]
  set low [tcl::mathfunc::min {*}$values {*}[dict get $macro_low $corner]]
  set high [tcl::mathfunc::max {*}$values {*}[dict get $macro_high $corner]]
  lappend lines [format "%-5s top registers %s to %s ns, with the tiles %s to %s ns, skew %s ns" $corner \
    [ns [tcl::mathfunc::min {*}$values]] [ns [tcl::mathfunc::max {*}$values]] [ns $low] [ns $high] [ns [expr {$high - $low}]]]
}

# typical clock slew per register
set slews {}
set over 0
set worst 0.0
set scene [sta::find_scene typ]
dict for {pin times} $registers {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise [list $scene] max 0 4],
    [$vertex slew_scenes_string fall [list $scene] max 0 4]) * 1e3}]
  if {$slew > $slew_limit_ps} {
    incr over
    lappend slews [list $slew [get_full_name $pin]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend lines [format "typ   clock slew at most %.1f ps (%s), %d register pins over %.0f ps" $worst $worst_pin $over $slew_limit_ps]
foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  lappend lines [format "      %.1f ps at %s" {*}$item]
}

# count clock buffers and fanout
set kinds [dict create]
set over_fanout 0
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  if {$fanout > 8} {
    incr over_fanout
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set kind other
  regexp {^(clock_pad|clock|clkbuf|reset_tree)} [[$driver getInst] getName] match kind
  dict incr kinds $kind
}
lappend lines "clock buffers: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]; $over_fanout clock nets over fanout 8"

# write the report
set report [open $out/reports/${stage}_clock_regions.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
puts "regions: written to $out/reports/${stage}_clock_regions.txt"
