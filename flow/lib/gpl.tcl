# Global placement check

source flow/lib/load.tcl
load_stage floorplan

proc stop_on_failures {failures} {
  foreach failure $failures {
    puts "gpl: FAIL $failure"
  }
  if {[llength $failures] > 0} {
    error "gpl: [llength $failures] checks failed"
  }
}

set failures {}

# check unconstrained endpoints
tee -variable messages {check_setup -unconstrained_endpoints}
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $messages match verb count]} {
  lappend failures "$count unconstrained endpoints"
}

# Test a point against the core, edges included, by walking the outline's
# edges, because the core can be an L.
proc inside_core {x y corners} {
  set crossings 0
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x1 y1
    lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# check macro placement
set db_block [ord::get_db_block]
set outline [[$db_block getCoreAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$outline size]} {incr i} {
  set point [$outline get $i]
  lappend corners [list [$point getX] [$point getY]]
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros_placed {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  set outside 0
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      if {![inside_core $x $y $corners]} {
        set outside 1
      }
    }
  }
  foreach corner $corners {
    lassign $corner x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set outside 1
    }
  }
  if {$outside} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros_placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros_placed $inst
}
puts "gpl: [llength $macros_placed] macros checked"
stop_on_failures $failures

# place and save
place_globally
remove_unloaded_ties
write_db $out/gpl.odb

# Check the grid's shapes and each cell's supply pins by connection,
# because cells are not on rows yet.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}

stop_on_failures $failures
puts "gpl: $design passed"
