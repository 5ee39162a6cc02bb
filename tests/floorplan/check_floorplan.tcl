# Floorplan and scan check

set block_name [expr {[info exists ::env(FP_BLOCK)] ? $::env(FP_BLOCK) : "hakone_corr"}]
set odb_file [expr {[info exists ::env(FP_ODB)] ? $::env(FP_ODB) : "build/$block_name/floorplan.odb"}]
set setup_file [expr {[info exists ::env(FP_SETUP)] ? $::env(FP_SETUP) : "flow/$block_name/setup.tcl"}]

set failures 0

proc result {item ok measured} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $measured]
  if {!$ok} {
    incr ::failures
  }
}

# any error fails the item
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result $item 0 "cannot check: [lindex [split $message \n] 0]"
  }
}

# geometry helpers
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  return $boxes
}

proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend shapes [list [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# free spans of a row
proc free_spans {row blocked} {
  lassign [box_list [$row getBBox]] x0 y0 x1 y1
  set spans {}
  foreach box $blocked {
    if {[overlaps $box [list $x0 $y0 $x1 $y1]]} {
      lappend spans [list [lindex $box 0] [lindex $box 2]]
    }
  }
  set free {}
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {$from > $reach} {
      lappend free [list $reach [expr {min($from, $x1)}]]
    }
    set reach [expr {max($reach, $to)}]
  }
  if {$reach < $x1} {
    lappend free [list $reach $x1]
  }
  return $free
}

# cell kinds
proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^sg13g2_sdf} [$master getName]]
}

# Synchronizer first stages sample another domain (stage1 of hk_sync and the
# first stages of hk_reset_sync).
proc is_sync_first_stage {name} {
  return [regexp {(^|[./])(stage1|async1|sync1)([^A-Za-z0-9]|$)} $name]
}

puts "floorplan check: $block_name, $odb_file"

# read the flow settings
set settings [interp create]
check "settings $setup_file" {
  if {![file exists $setup_file]} {
    error "missing"
  }
  $settings eval [list source $setup_file]
  foreach name {core_utilization signal_top_layer supply_top_layer scan_chains} {
    set setting($name) [$settings eval [list set $name]]
  }
  result "settings $setup_file" 1 "core_utilization $setting(core_utilization), signal_top_layer $setting(signal_top_layer), supply_top_layer $setting(supply_top_layer)"
}

# targets of the specification
array set target_utilization {corr_tile 0.54 hakone_corr 0.52}
array set target_signal_layer {corr_tile Metal4 hakone_corr Metal5}
array set target_supply_layer {corr_tile Metal5 hakone_corr TopMetal2}
if {![info exists target_utilization($block_name)]} {
  puts "FAIL block $block_name is neither corr_tile nor hakone_corr"
  exit 1
}
set utilization_tolerance 0.02
set sram_halo 20.0
set channel_limit 20.0
set pin_reach 200.0

# frozen outline in um
array set frozen_die {corr_tile {686.88 699.30} hakone_corr {2833.92 1486.38}}
set frozen_notch {850.08 597.24}
set frozen_corridor 185.22

# read the database
if {[catch {read_db $odb_file} message]} {
  puts "FAIL read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# distinct die corners
set die_corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [list [$point getX] [$point getY]]
  if {$corner ni $die_corners} {
    lappend die_corners $corner
  }
}

# Hold the bounding box to the frozen figures. The tile is a rectangle, and
# the top's L is judged under notch outline.
check "die size" {
  lassign $frozen_die($block_name) frozen_width frozen_height
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set ok [expr {$width == [dbu $frozen_width] && $height == [dbu $frozen_height]}]
  if {$block_name eq "corr_tile" && [llength $die_corners] != 4} {
    set ok 0
  }
  result "die size" $ok [format "%.2f x %.2f um, %d corners, frozen %.2f x %.2f um" \
    [um $width] [um $height] [llength $die_corners] $frozen_width $frozen_height]
}

# split cells and macros
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![is_filler $master]} {
    lappend cells $inst
  }
}

# hard blockages and macros
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [box_list [$blockage getBBox]]
  }
}
foreach inst $macros {
  lappend blocked [box_list [$inst getBBox]]
}

# utilization over free rows
proc starting_utilization {start_block} {
  set blocked {}
  foreach blockage [$start_block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blocked [box_list [$blockage getBBox]]
    }
  }
  set area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend blocked [box_list [$inst getBBox]]
    } elseif {[$master isCore] && ![is_filler $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set free 0.0
  foreach row [$start_block getRows] {
    set height [um [[$row getBBox] dy]]
    foreach span [free_spans $row $blocked] {
      set free [expr {$free + [um [expr {[lindex $span 1] - [lindex $span 0]}]] * $height}]
    }
  }
  if {$free <= 0} {
    error "no free rows"
  }
  return [list $area $free]
}

# Take the start figure from the floorplan database when one is named,
# because placement adds repair and fanout buffers to the placed one.
set start_file [expr {[info exists ::env(FP_START_ODB)] ? $::env(FP_START_ODB) : $odb_file}]
check utilization {
  if {$start_file eq $odb_file} {
    set start_block $block
  } else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_file
    set start_block [[$start_db getChip] getBlock]
  }
  lassign [starting_utilization $start_block] area free
  set measured [expr {$area / $free}]
  set goal $target_utilization($block_name)
  set ok [expr {abs($measured - $goal) <= $utilization_tolerance + 1e-9 && abs($setting(core_utilization) - $goal) < 1e-9}]
  result utilization $ok [format "%.1f%% (%.0f of %.0f um2) in %s, setting %s, target %.0f%% +-%.0f" \
    [expr {100 * $measured}] $area $free [file tail $start_file] $setting(core_utilization) [expr {100 * $goal}] [expr {100 * $utilization_tolerance}]]
}

# top-level checks
if {$block_name eq "hakone_corr"} {

  # frozen L and its notch
  lassign $frozen_die($block_name) frozen_width frozen_height
  lassign $frozen_notch frozen_notch_width frozen_notch_height
  set outline_x1 [expr {$die_x0 + [dbu $frozen_width]}]
  set outline_y1 [expr {$die_y0 + [dbu $frozen_height]}]
  set notch_x [expr {$outline_x1 - [dbu $frozen_notch_width]}]
  set notch_y [expr {$outline_y1 - [dbu $frozen_notch_height]}]
  set notch [list $notch_x $notch_y $outline_x1 $outline_y1]

  check "notch outline" {
    set expected [list [list $die_x0 $die_y0] [list $outline_x1 $die_y0] [list $outline_x1 $notch_y] \
      [list $notch_x $notch_y] [list $notch_x $outline_y1] [list $die_x0 $outline_y1]]
    set ok [expr {[lsort $die_corners] eq [lsort $expected]}]

    # describe the actual notch
    set missing {}
    foreach x [list $die_x0 $die_x1] {
      foreach y [list $die_y0 $die_y1] {
        if {[list $x $y] ni $die_corners} {
          lappend missing [list $x $y]
        }
      }
    }
    set inner {}
    foreach corner $die_corners {
      lassign $corner x y
      if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} {
        lappend inner $corner
      }
    }
    if {[llength $die_corners] == 6 && [llength $missing] == 1 && [llength $inner] == 1} {
      lassign [lindex $missing 0] outer_x outer_y
      lassign [lindex $inner 0] inner_x inner_y
      set side [expr {$outer_y == $die_y1 ? "north" : "south"}]-[expr {$outer_x == $die_x1 ? "east" : "west"}]
      set measured [format "L, %s notch %.2f x %.2f um (%.1f%% x %.1f%%) from x %.2f y %.2f" $side \
        [um [expr {abs($outer_x - $inner_x)}]] [um [expr {abs($outer_y - $inner_y)}]] \
        [expr {100.0 * abs($outer_x - $inner_x) / ($die_x1 - $die_x0)}] \
        [expr {100.0 * abs($outer_y - $inner_y) / ($die_y1 - $die_y0)}] [um $inner_x] [um $inner_y]]
    } elseif {[llength $die_corners] == 4} {
      set measured "rectangle, no notch"
    } else {
      set measured "[llength $die_corners] corners"
    }
    result "notch outline" $ok [format "%s, frozen north-east notch %.2f x %.2f um from x %.2f y %.2f" \
      $measured $frozen_notch_width $frozen_notch_height [um $notch_x] [um $notch_y]]
  }

  check "notch keep-out" {
    set found {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [box_list [$inst getBBox]] $notch]} {
        lappend found "cell [$inst getName]"
      }
    }
    foreach row [$block getRows] {
      if {[overlaps [box_list [$row getBBox]] $notch]} {
        lappend found "row [$row getName]"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[overlaps [box_list $box] $notch]} {
            lappend found "grid [$net getName]"
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
          if {[overlaps [lrange $shape 1 4] $notch]} {
            lappend found "wire [$net getName]"
            break
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach box [bterm_boxes $bterm] {
        if {[overlaps [lrange $box 1 4] $notch]} {
          lappend found "pin [$bterm getName]"
        }
      }
    }
    result "notch keep-out" [expr {[llength $found] == 0}] "[llength $found] objects inside [lrange [lsort -unique $found] 0 4]"
  }

  # tile row
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "corr_tile"} {
      lappend tiles $inst
    }
  }
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]

  check "tile row" {
    set names [lmap inst $tiles {$inst getName}]
    set on_south [lsort -unique [lmap inst $tiles {expr {[[$inst getBBox] yMin] - $die_y0}}]]
    set ok [expr {$names eq {u_tile0 u_tile1 u_tile2 u_tile3} && $on_south eq {0}}]
    result "tile row" $ok "west to east $names, south edge offsets $on_south"
  }

  check "tile orientation" {
    set orients [lmap inst $tiles {$inst getOrient}]
    result "tile orientation" [expr {[llength [lsort -unique $orients]] == 1 && [llength $tiles] == 4}] "$orients"
  }

  check "tile channels" {
    set channels {}
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
      lappend channels [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    set pocket [um [expr {$die_x1 - [[[lindex $tiles end] getBBox] xMax]}]]
    set ok 1
    foreach channel [concat $channels $pocket] {
      if {$channel < 0 || $channel > $channel_limit} {
        set ok 0
      }
    }
    result "tile channels" $ok "[lmap channel $channels {format %.2f $channel}] um, east of u_tile3 [format %.2f $pocket] um, limit $channel_limit"
  }

  # The corridor is the stack of rows that runs on under the notch. It must
  # have the frozen height, span the full width, and lie between the tile row
  # and the notch.
  check "corridor" {
    if {[llength $tiles] == 0} {
      error "no tiles"
    }
    set tile_top [tcl::mathfunc::max {*}[lmap inst $tiles {[$inst getBBox] yMax}]]
    set levels [dict create]
    foreach row [$block getRows] {
      lassign [box_list [$row getBBox]] x0 y0 x1 y1
      if {$x1 > $notch_x} {
        dict lappend levels [list $y0 $y1] [list $x0 $x1]
      }
    }
    if {[dict size $levels] == 0} {
      error "no row reaches under the notch"
    }
    set heights [lsort -integer -index 0 [dict keys $levels]]
    set bottom [lindex $heights 0 0]
    set top [lindex $heights end 1]
    set gaps 0
    set reach $bottom
    foreach height $heights {
      if {[lindex $height 0] != $reach} {
        incr gaps
      }
      set reach [lindex $height 1]
    }
    set narrow 0
    foreach height $heights {
      set reach $die_x0
      foreach span [lsort -integer -index 0 [dict get $levels $height]] {
        lassign $span from to
        if {$from > $reach} {
          break
        }
        set reach [expr {max($reach, $to)}]
      }
      if {$reach < $die_x1} {
        incr narrow
      }
    }
    set ok [expr {$top - $bottom == [dbu $frozen_corridor] && $gaps == 0 && $narrow == 0 && $bottom >= $tile_top && $top <= $notch_y}]
    result "corridor" $ok [format "%d rows, %.2f um from y %.2f to %.2f, %d gaps, %d rows short of the full width, tiles up to y %.2f, frozen %.2f um" \
      [llength $heights] [um [expr {$top - $bottom}]] [um $bottom] [um $top] $gaps $narrow [um $tile_top] $frozen_corridor]
  }

  # SRAM halos from macro outlines
  foreach inst $macros {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    check "halo [$inst getName]" {
      set halo [expr {round($sram_halo * [$block getDbUnitsPerMicron])}]
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
      set inside 0
      set placed 0
      foreach cell $cells {
        if {[$cell isPlaced]} {
          incr placed
          if {[overlaps [box_list [$cell getBBox]] $zone]} {
            incr inside
          }
        }
      }
      set open 0.0
      foreach row [$block getRows] {
        if {![overlaps [box_list [$row getBBox]] $zone]} {
          continue
        }
        foreach span [free_spans $row $blocked] {
          set from [expr {max([lindex $span 0], [lindex $zone 0])}]
          set to [expr {min([lindex $span 1], [lindex $zone 2])}]
          if {$to > $from} {
            set open [expr {$open + [um [expr {$to - $from}]] * [um [[$row getBBox] dy]]}]
          }
        }
      }
      result "halo [$inst getName]" [expr {$inside == 0 && $open == 0}] \
        [format "%d of %d placed cells within %.0f um, %.1f um2 of rows there not blocked" $inside $placed $sram_halo $open]
    }
  }

  # The pins of an SRAM are all on its bottom edge, so A_CLK tells which way it faces.
  check "bank pin edges" {
    set banks {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend banks $inst
      }
    }
    if {[llength $banks] != 2} {
      error "[llength $banks] visibility banks"
    }
    set banks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $banks]
    set facing {}
    foreach inst $banks {
      set pin [[$inst findITerm A_CLK] getBBox]
      set box [$inst getBBox]
      lappend facing [expr {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax]) ? "south" : "north"}]
    }
    lassign $banks upper lower
    set apart [expr {[[$upper getBBox] yMin] >= [[$lower getBBox] yMax]}]
    set ok [expr {$facing eq {south north} && $apart}]
    result "bank pin edges" $ok "[$upper getName] [$upper getOrient] faces [lindex $facing 0], [$lower getName] [$lower getOrient] faces [lindex $facing 1]"
  }

  # pin sides
  check "pins smp_data west" {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
      if {[string match smp_data* [$bterm getName]]} {
        incr count
        foreach box [bterm_boxes $bterm] {
          if {[lindex $box 1] != $die_x0} {
            incr wrong
          }
        }
      }
    }
    result "pins smp_data west" [expr {$count == 128 && $wrong == 0}] "$count pins, $wrong off the west edge"
  }

  check "pins ro_* notch west edge" {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
      if {[string match ro_* [$bterm getName]]} {
        incr count
        foreach box [bterm_boxes $bterm] {
          lassign $box layer x0 y0 x1 y1
          if {$x1 != $notch_x || $y0 < $notch_y || $y1 > $die_y1} {
            incr wrong
          }
        }
      }
    }
    result "pins ro_* notch west edge" [expr {$count == 67 && $wrong == 0}] "$count pins, $wrong off the notch's west edge at x [um $notch_x]"
  }

  check "pin clk north" {
    set boxes [bterm_boxes [$block findBTerm clk]]
    set ok [expr {[llength $boxes] > 0}]
    foreach box $boxes {
      if {[lindex $box 4] != $die_y1} {
        set ok 0
      }
    }
    result "pin clk north" $ok "[lmap box $boxes {format "%s x %.2f" [lindex $box 0] [um [lindex $box 1]]}]"
  }

  check "tile supply pins" {
    set layers {}
    foreach mterm [[[ord::get_db] findMaster corr_tile] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    result "tile supply pins" [expr {$layers eq {Metal5}}] "corr_tile abstract: $layers"
  }
}

# tile pin checks
if {$block_name eq "corr_tile"} {
  check "pins col_in west, col_out east" {
    set mismatched {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^col_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
      }
      incr count
      set partner [$block findBTerm "col_out\[$bit\]"]
      if {$partner eq "NULL"} {
        lappend mismatched $bit
        continue
      }
      set west [bterm_boxes $bterm]
      set east [bterm_boxes $partner]
      if {[llength $west] != 1 || [llength $east] != 1} {
        lappend mismatched $bit
        continue
      }
      lassign [lindex $west 0] west_layer wx0 wy0 wx1 wy1
      lassign [lindex $east 0] east_layer ex0 ey0 ex1 ey1
      if {$wx0 != $die_x0 || $ex1 != $die_x1 || $wy0 != $ey0 || $wy1 != $ey1 || $west_layer ne $east_layer
          || $die_y1 - $wy1 > round($pin_reach * [$block getDbUnitsPerMicron])} {
        lappend mismatched $bit
      }
    }
    result "pins col_in west, col_out east" [expr {$count == 66 && [llength $mismatched] == 0}] \
      "$count pairs, [llength $mismatched] not on their edges at identical offsets [lrange $mismatched 0 7]"
  }

  check "pins north-west group" {
    set reach [expr {round($pin_reach * [$block getDbUnitsPerMicron])}]
    set outside {}
    set count 0
    set farthest 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [regexp {^col_(in|out)\[} $name]} {
        continue
      }
      incr count
      foreach box [bterm_boxes $bterm] {
        lassign $box layer x0 y0 x1 y1
        set farthest [expr {max($farthest, $x1 - $die_x0)}]
        if {$y1 != $die_y1 || $x1 - $die_x0 > $reach} {
          lappend outside $name
        }
      }
    }
    result "pins north-west group" [expr {$count > 0 && [llength $outside] == 0}] \
      [format "%d pins, farthest %.1f um from the corner, %d outside %s" $count [um $farthest] [llength $outside] [lrange $outside 0 4]]
  }

  check "supply pins" {
    set layers {}
    foreach net {VDD VSS} {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL"} {
        error "no $net pin"
      }
      foreach box [bterm_boxes $bterm] {
        lappend layers [lindex $box 0]
      }
    }
    set layers [lsort -unique $layers]
    result "supply pins" [expr {$layers eq $setting(supply_top_layer) && $layers eq $target_supply_layer($block_name)}] "$layers, setting $setting(supply_top_layer)"
  }
}

# top supply pins
if {$block_name eq "hakone_corr"} {
  check "supply pins" {
    set layers {}
    foreach net {VDD VSS} {
      foreach box [bterm_boxes [$block findBTerm $net]] {
        lappend layers [lindex $box 0]
      }
    }
    set layers [lsort -unique $layers]
    result "supply pins" [expr {$layers eq $setting(supply_top_layer) && $layers eq $target_supply_layer($block_name)}] "$layers, setting $setting(supply_top_layer)"
  }
}

# every pin placed
check "pins placed" {
  set missing {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
      lappend missing [$bterm getName]
    }
  }
  result "pins placed" [expr {$count > 0 && [llength $missing] == 0}] "$count signal pins, [llength $missing] without a placed pin [lrange $missing 0 4]"
}

# routing layers
check "signal layers" {
  set goal $target_signal_layer($block_name)
  set stored [$block getMaxRoutingLayer]
  set stored_name [expr {$stored > 0 ? [[$tech findRoutingLayer $stored] getName] : "unset"}]
  set limit [[$tech findLayer $goal] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [bterm_boxes $bterm] {
      if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire] {
        if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $limit} {
          lappend above [$net getName]
          break
        }
      }
    }
  }
  set ok [expr {$setting(signal_top_layer) eq $goal && $stored_name eq $goal && [llength $above] == 0}]
  result "signal layers" $ok "setting $setting(signal_top_layer), database $stored_name, [llength $above] pins or nets above $goal"
}

# scan flops
check "scan flip-flops" {
  set plain {}
  set flops 0
  set spare_flops 0
  foreach inst $cells {
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr flops
    if {![is_scan_flop [$inst getMaster]]} {
      lappend plain [$inst getName]
    }
  }
  result "scan flip-flops" [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops flip-flops, [llength $plain] without scan [lrange $plain 0 2], $spare_flops spare flops left out"
}

# Spare groups come after global placement, so a floorplan database has
# none. Each group must hold the same cells, fixed, every input on a tie
# cell, every output open, and no scan flop or clock net among them.
check "spare cells" {
  if {![info exists ::env(FP_START_ODB)]} {
    puts [format "%-4s %-34s %s" N/A "spare cells" "floorplan database, spares are placed after global placement"]
  } else {
    set groups [dict create]
    set faults {}
    foreach inst $cells {
      if {![regexp {^spare_([0-9]+)_} [$inst getName] match group]} {
        continue
      }
      set master [$inst getMaster]
      dict lappend groups $group [$master getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend faults "[$inst getName] [$inst getPlacementStatus]"
      }
      if {[is_scan_flop $master]} {
        lappend faults "[$inst getName] scan flop"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ||
              [$net getSigType] eq "CLOCK"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] not tied"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match sg13g2_tie* [$master getName]] &&
                  [$net getITermCount] + [$net getBTermCount] > 1} {
          lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
    set kinds {}
    foreach masters [dict values $groups] {
      if {[llength $masters] > [llength $kinds]} {
        set kinds [lsort $masters]
      }
    }
    dict for {group masters} $groups {
      if {[lsort $masters] ne $kinds} {
        lappend faults "group $group holds [llength $masters] cells"
      }
    }
    set spare_count [llength [concat {*}[dict values $groups]]]
    set share [expr {100.0 * $spare_count / max(1, [llength $cells])}]
    set ok [expr {[dict size $groups] > 0 && [llength $faults] == 0 && $share >= 1.0 && $share <= 2.0}]
    result "spare cells" $ok [format "%d groups of %d cells, %d cells, %.2f%% of %d cells (1 to 2%%), %d faults %s" \
      [dict size $groups] [llength $kinds] $spare_count $share [llength $cells] [llength $faults] [lrange $faults 0 3]]
  }
}

# Trace each scan output back through buffers to the flop that ends its
# chain. Every output must reach a scan flop or a tile, and the chains of
# this level must match the flow's settings.
check "scan chain ends" {
  set chains 0
  set through_tiles 0
  set outputs 0
  set bad {}
  set untraced {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    incr outputs
    set net [$bterm getNet]
    set last ""
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
        continue
      }
      set last $inst
      break
    }
    if {$last eq ""} {
      lappend untraced [$bterm getName]
    } elseif {[[$last getMaster] isBlock]} {
      incr through_tiles
    } elseif {[is_scan_flop [$last getMaster]]} {
      incr chains
      set q [[$last findITerm Q] getNet]
      if {[is_sync_first_stage [$last getName]] || ($q ne "NULL" && [is_sync_first_stage [$q getName]])} {
        lappend bad [$last getName]
      }
    } else {
      lappend untraced "[$bterm getName] ([[$last getMaster] getName])"
    }
  }
  set expected [expr {[llength $setting(scan_chains)] / 3}]

  # two chains pass through each tile
  set tile_count 0
  foreach inst $macros {
    if {[[$inst getMaster] findMTerm {scan_out[1]}] ne "NULL"} {
      incr tile_count
    }
  }
  set ok [expr {$expected > 0 && $chains == $expected && $through_tiles == 2 * $tile_count &&
    [llength $untraced] == 0 && [llength $bad] == 0}]
  result "scan chain ends" $ok "$chains chains of this level against $expected in the settings, $through_tiles from tiles against [expr {2 * $tile_count}], $outputs scan outputs, [llength $untraced] not ending on a scan flop or tile [lrange $untraced 0 3], [llength $bad] ending on a synchronizer's first stage $bad"
}

# report the verdict
if {$failures > 0} {
  puts "floorplan check: $failures FAIL"
  exit 1
}
puts "floorplan check: all PASS"
exit 0
