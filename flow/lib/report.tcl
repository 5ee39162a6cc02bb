# Stage reports

# core area of any outline
proc core_area_um2 {} {
  set outline [[[ord::get_db_block] getCoreAreaPolygon] getPoints]
  set area 0.0
  for {set i 0} {$i < [$outline size]} {incr i} {
    set point [$outline get $i]
    set next [$outline get [expr {($i + 1) % [$outline size]}]]
    set area [expr {$area + [microns [$point getX]] * [microns [$next getY]] -
      [microns [$next getX]] * [microns [$point getY]]}]
  }
  return [expr {abs($area) / 2}]
}

# Clock arrival at the registers and the macros' clock pins by corner, taken
# as sign-off takes it, midway between early and late arrival.
proc clock_figures {} {
  set figures {}
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return $figures
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend figures [format "clock_%s_%s_registers %d" $clock $corner [llength $values]]
      lappend figures [format "clock_%s_%s_latency_min_ns %.3f" $clock $corner [expr {$low * 1e9}]]
      lappend figures [format "clock_%s_%s_latency_max_ns %.3f" $clock $corner [expr {$high * 1e9}]]
      lappend figures [format "clock_%s_%s_skew_ns %.3f" $clock $corner [expr {($high - $low) * 1e9}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK A_CLK}} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
          lappend figures [format "clock_pin_%s_%s %.3f" [get_full_name $pin] $corner [expr {$time * 1e9}]]
        }
      }
    }
  }
  return $figures
}

# cell count, area and utilization
proc cell_figures {} {
  set cell_count 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [core_area_um2]
  return [list \
    [format "cells %d" $cell_count] \
    [format "cell_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "core_area_um2 %.0f" $core_area] \
    [format "cell_utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]]
}

# write a stage's reports
proc report_stage {stage {extra {}}} {
  set reports $::out/reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  report_cell_usage -file $reports/${stage}_cells.rpt

  set summary {}
  foreach corner $::timing_corners {
    lappend summary [format "setup_slack_%s_ns %.3f" $corner [worst_slack -corner $corner -max]]
    lappend summary [format "hold_slack_%s_ns %.3f" $corner [worst_slack -corner $corner -min]]
  }
  lappend summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
  lappend summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
  set drv [exec cat $reports/${stage}_drv.rpt]
  lappend summary "drv_violations [regexp -all -line {VIOLATED} $drv]"
  lappend summary {*}[cell_figures] {*}[clock_figures] {*}$extra

  set file [open $reports/${stage}_summary.txt w]
  puts $file [join $summary \n]
  close $file
  foreach line $summary {
    puts "$stage: $line"
  }
}
