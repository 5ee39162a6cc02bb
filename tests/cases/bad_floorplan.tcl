# Floorplan with one deliberate fault

set in_file $::env(CASE_ODB)
set out_file $::env(CASE_OUT)
set edit $::env(CASE_EDIT)

read_db $in_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc fail {message} {
  puts "bad floorplan: FAIL $message"
  exit 1
}

# find the notch's inner corner
proc inner_corner {block} {
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      return [list $x $y]
    }
  }
  fail "the die of $::in_file is not an L"
}

switch $edit {
  tile_east {
    # move u_tile1 30 um east
    set inst [$block findInst u_tile1]
    if {$inst eq "NULL"} {
      fail "no u_tile1 in $in_file"
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(30 * $micron)}] $y
    $inst setPlacementStatus $status
    puts "bad floorplan: u_tile1 moved from x [expr {double($x) / $micron}] to [expr {double([lindex [$inst getLocation] 0]) / $micron}] um"
  }

  cell_in_notch {
    # standard cell in the notch
    lassign [inner_corner $block] corner_x corner_y
    set x [expr {($corner_x + [$die xMax]) / 2}]
    set y [expr {($corner_y + [$die yMax]) / 2}]
    set chosen ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore]} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      fail "no standard cell in $in_file"
    }
    $chosen setLocation $x $y
    $chosen setPlacementStatus PLACED
    puts "bad floorplan: [$chosen getName] ([[$chosen getMaster] getName]) placed at x [expr {double($x) / $micron}] y [expr {double($y) / $micron}] um"
  }

  notch_grown {
    # Move the inner corner 10% of the die west and south, which makes the
    # notch 40% by 50%.
    lassign [inner_corner $block] corner_x corner_y
    set new_x [expr {$corner_x - round(0.1 * [$die dx])}]
    set new_y [expr {$corner_y - round(0.1 * [$die dy])}]
    set old_points [[$block getDieAreaPolygon] getPoints]
    set points [odb::new_Points]
    for {set index 0} {$index < [$old_points size]} {incr index} {
      set point [$old_points get $index]
      set x [$point getX]
      set y [$point getY]
      if {$x == $corner_x} {
        set x $new_x
      }
      if {$y == $corner_y} {
        set y $new_y
      }
      $points push [odb::new_Point $x $y]
    }
    set polygon [odb::new_Polygon]
    $polygon setPoints $points
    $block setDieArea $polygon
    puts "bad floorplan: notch corner moved from x [expr {double($corner_x) / $micron}] y [expr {double($corner_y) / $micron}] to x [expr {double($new_x) / $micron}] y [expr {double($new_y) / $micron}] um"
  }

  col_out_moved {
    # move col_out[0] 2 um south
    set bterm [$block findBTerm {col_out[0]}]
    if {$bterm eq "NULL"} {
      fail "no col_out\[0\] in $in_file"
    }
    set old_pins [$bterm getBPins]
    if {[llength $old_pins] != 1 || [llength [[lindex $old_pins 0] getBoxes]] != 1} {
      fail "col_out\[0\] has not exactly one pin shape"
    }
    set old_pin [lindex $old_pins 0]
    set box [lindex [$old_pin getBoxes] 0]
    set layer [$box getTechLayer]
    set shift [expr {round(2 * $micron)}]
    set coordinates [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
    odb::dbBPin_destroy $old_pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$coordinates
    $pin setPlacementStatus PLACED
    puts "bad floorplan: col_out\[0\] moved from y [expr {double([lindex $coordinates 1] + $shift) / $micron}] to [expr {double([lindex $coordinates 1]) / $micron}] um on [$layer getName]"
  }

  die_rectangle {
    # fill the notch
    lassign [inner_corner $block] corner_x corner_y
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    puts "bad floorplan: die drawn as the rectangle [expr {double([$die dx]) / $micron}] x [expr {double([$die dy]) / $micron}] um, notch from x [expr {double($corner_x) / $micron}] y [expr {double($corner_y) / $micron}] um filled"
  }

  die_taller {
    # raise north edge 10 um
    set old_points [[$block getDieAreaPolygon] getPoints]
    set points [odb::new_Points]
    set top [$die yMax]
    for {set index 0} {$index < [$old_points size]} {incr index} {
      set point [$old_points get $index]
      set y [$point getY]
      if {$y == $top} {
        set y [expr {$y + round(10 * $micron)}]
      }
      $points push [odb::new_Point [$point getX] $y]
    }
    set polygon [odb::new_Polygon]
    $polygon setPoints $points
    $block setDieArea $polygon
    puts "bad floorplan: north edge moved from y [expr {double($top) / $micron}] to [expr {double([[$block getDieArea] yMax]) / $micron}] um"
  }

  corridor_row_removed {
    # remove the top corridor row
    lassign [inner_corner $block] corner_x corner_y
    set top 0
    foreach row [$block getRows] {
      if {[[$row getBBox] xMax] > $corner_x} {
        set top [expr {max($top, [[$row getBBox] yMin])}]
      }
    }
    set removed 0
    foreach row [$block getRows] {
      if {[[$row getBBox] xMax] > $corner_x && [[$row getBBox] yMin] == $top} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    if {$removed == 0} {
      fail "no row reaches under the notch in $in_file"
    }
    puts "bad floorplan: $removed corridor rows removed at y [expr {double($top) / $micron}] um"
  }

  scan_out_cut {
    # disconnect scan_out[8]
    set bterm [$block findBTerm {scan_out[8]}]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no connected scan_out\[8\] in $in_file"
    }
    set net [$bterm getNet]
    $bterm disconnect
    set spare [odb::dbNet_create $block scan_out_cut]
    $bterm connect $spare
    puts "bad floorplan: scan_out\[8\] moved from net [$net getName] to the new net [$spare getName]"
  }

  spare_flop_clocked {
    # put the first spare flop on the clock
    set flop NULL
    foreach inst [$block getInsts] {
      if {[regexp {^spare_[0-9]+_df} [$inst getName]]} {
        set flop $inst
        break
      }
    }
    set clock [[$block findBTerm clk] getNet]
    if {$flop eq "NULL" || $clock eq "NULL"} {
      fail "no spare flop or clock net in $in_file"
    }
    set pin [$flop findITerm CLK]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $pin connect $clock
    puts "bad floorplan: [$flop getName]/CLK moved to net [$clock getName]"
  }

  spare_group_short {
    # remove the NAND2 of spare group 0
    set inst [$block findInst spare_0_nand2_1]
    if {$inst eq "NULL"} {
      fail "no spare_0_nand2_1 in $in_file"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    puts "bad floorplan: spare_0_nand2_1 removed"
  }

  default {
    fail "unknown edit $edit"
  }
}

# write the bad floorplan
write_db $out_file
puts "bad floorplan: wrote $out_file"
