# Block views

source flow/lib/load.tcl
set view $::env(FLOW_VIEW)
set views $out/views
file mkdir $views

# Put the real outline on OVERLAP and cut the notch out of every
# obstruction, because the abstract writer keeps the bounding box of an
# L-shaped die and fills its notch with obstructions.
proc notch_of {corners} {
  if {[llength $corners] != 6} {
    error "views: an outline of [llength $corners] corners is not an L"
  }
  set xs [lmap corner $corners {lindex $corner 0}]
  set ys [lmap corner $corners {lindex $corner 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]

  # find the notch corners
  foreach corner $corners {
    lassign $corner x y
    if {$x != $low_x && $x != $high_x && $y != $low_y && $y != $high_y} {
      set inner $corner
    }
  }
  foreach x [list $low_x $high_x] {
    foreach y [list $low_y $high_y] {
      if {[list $x $y] ni $corners} {
        set outer [list $x $y]
      }
    }
  }
  lassign $inner x0 y0
  lassign $outer x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# subtract one rectangle from another
proc subtract_rect {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set middle_y0 [expr {max($y0, $cy0)}]
  set middle_y1 [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $middle_y0 $cx0 $middle_y1]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $middle_y0 $x1 $middle_y1]
  }
  return $pieces
}

proc describe_outline {lef outline} {
  set points [$outline getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set corner [list [microns [$point getX]] [microns [$point getY]]]
    if {$corner ni $corners} {
      lappend corners $corner
    }
  }
  if {[llength $corners] == 4} {
    return
  }
  set notch [notch_of $corners]
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file

  # cut the notch from obstructions
  set kept {}
  set in_obs 0
  set layer_line ""
  set cut 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER } $line]} {
      set layer_line $line
      continue
    }
    if {$in_obs && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line match x0 y0 x1 y1]} {
      set pieces [subtract_rect [list $x0 $y0 $x1 $y1] $notch]
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
        incr cut
      }
      foreach piece $pieces {
        if {$layer_line ne ""} {
          lappend kept $layer_line
          set layer_line ""
        }
        lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
      }
      continue
    }
    if {$in_obs && $layer_line ne "" && ![regexp {^\s*(RECT|POLYGON)} $line]} {
      set layer_line ""
    }
    lappend kept $line
  }

  # add the outline polygon
  set at [lsearch -exact $kept "  OBS"]
  if {$at < 0} {
    error "views: $lef has no OBS section for the outline"
  }
  set polygon [join [lmap corner $corners {format "%.3f %.3f" {*}$corner}] " "]
  set kept [linsert $kept [expr {$at + 1}] "    LAYER OVERLAP ;" "     POLYGON $polygon ;"]
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: L outline written, notch [join $notch { }] cut out of $cut obstructions"
}

# read antenna areas from LEFs
proc antenna_areas {lefs} {
  set areas [dict create]
  foreach lef $lefs {
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if {[regexp {^MACRO\s+(\S+)} $line match macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
        continue
      }
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line match kind area]} {
        dict set areas $macro $pin $kind $area
      }
    }
  }
  return $areas
}

# Add antenna figures to each signal pin, because the abstract writer leaves
# them out and the level above could not check the nets that end on this
# level's pins. A pin gets the gate area that it reaches inside and the
# diffusion area of its drivers and diodes, summed over its net.
proc describe_antennas {lef areas} {
  set pin_lines [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      # A pin of a hardened block without figures reaches no gate inside.
      if {![dict exists $areas $master $pin]} {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          error "views: no gate area for $master $pin on [$bterm getName]"
        }
        continue
      }
      set pin_areas [dict get $areas $master $pin]
      if {[dict exists $pin_areas GATE]} {
        set gate [expr {$gate + [dict get $pin_areas GATE]}]
      }
      if {[dict exists $pin_areas DIFF]} {
        set diffusion [expr {$diffusion + [dict get $pin_areas DIFF]}]
      }
    }
    set lines {}
    if {$gate > 0.0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0.0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    dict set pin_lines [$bterm getName] $lines
  }

  # insert after each USE statement
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set pin ""
  set written 0
  foreach line $lines {
    lappend kept $line
    if {[regexp {^  PIN\s+(\S+)} $line match pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s+USE\s+SIGNAL\s*;} $line] && [dict exists $pin_lines $pin]} {
      lappend kept {*}[dict get $pin_lines $pin]
      incr written
      set pin ""
    }
  }
  if {$written != [dict size $pin_lines]} {
    error "views: antenna figures for [dict size $pin_lines] pins, but only $written pins found in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: antenna figures written for $written pins"
}

# abstract or timing view
if {$view eq "lef"} {
  # Bloat the real shapes by one pitch rather than block whole layers. With
  # whole layers blocked, the global cells at the tiles' column pins had no
  # capacity, and the top's global route overflowed by 1,395 in the channels
  # between the tiles.
  read_db $out/final.odb
  write_abstract_lef -bloat_factor 1 $views/$design.lef
  describe_outline $views/$design.lef [[ord::get_db_block] getDieAreaPolygon]
  set lefs [list $cell_lef]
  foreach macro $macros {
    lappend lefs [sram_lef $macro]
  }
  foreach hard_block $hard_blocks {
    lappend lefs build/$hard_block/views/$hard_block.lef
  }
  describe_antennas $views/$design.lef [antenna_areas $lefs]
  puts "views: $views/$design.lef written"
} else {
  # Ignore set_driving_cell, because write_timing_model would count the
  # clock port's driver into every arc of the model.
  proc set_driving_cell {args} {}

  # one corner per session
  read_db $out/final.odb
  read_timing_views $view
  set ::clock_tree_built 1
  read_constraints
  read_spef $out/final_$view.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
  puts "views: $views/${design}_$view.lib written"
}
