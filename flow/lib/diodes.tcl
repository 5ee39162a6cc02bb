# Antenna diodes at the edges of macros
#
# The kit's antenna rules, read strictly, count a driver or a diode only from
# the metal layer that joins it to the gate. The router and check_antennas
# see neither the gates nor the wires inside a macro: an SRAM's pins carry
# only its gate area, and a hardened level's abstract carries the summed
# diffusion of its drivers, which may join its output pin only through a
# higher metal. So a level that holds macros puts a diode beside the macro
# input pins and beside each gate that a hardened level's output drives.

# a macro pin farther than this from every free row gets no diode
set diode_reach 30.0

# row boxes of the block in database units
proc row_boxes {} {
  return [lmap row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# hard placement blockages of the block in database units
proc hard_blockage_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The point of the nearest row to (x, y), by Manhattan distance to the row's
# lower edge, and that distance. With a cell width, a row is taken only where
# a cell of that width at the point stays clear of every box in blocked.
proc nearest_row_point {boxes x y {blocked {}} {width 0}} {
  set best {}
  set best_distance inf
  foreach box $boxes {
    lassign $box row_low row_y row_high row_top
    set row_x [expr {min(max($x, $row_low), $row_high - [dbu 1.0])}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach area $blocked {
      lassign $area x0 y0 x1 y1
      if {$row_x < $x1 && $row_x + $width > $x0 && $row_y < $y1 && $row_top > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return [list $best $best_distance]
}

# a new diode at (x, y) on net
proc add_diode {name x y net} {
  set db_block [ord::get_db_block]
  set diode [odb::dbInst_create $db_block [[ord::get_db] findMaster $::antenna_cell] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_cell}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# whether a tie cell drives the net
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [[[$iterm getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
      return 1
    }
  }
  return 0
}

# Put a diode beside each macro input pin and beside each cell input that a
# hardened level's output drives. Each diode names the pin that it serves in
# its property 'protects', so that a later stage adds diodes only for new
# pins. A macro pin's diode goes on the nearest row clear of the hard
# blockages, so beside an SRAM it stands just outside the SRAM's halo. A
# macro pin with no such row within reach gets none: a tile's column pins
# face channels without rows, and the tile has a diode of its own inside
# beside each input pin.
#
# Left out: an SRAM pin on a tied net, whose tie cell's diffusion is on the
# net and whose gates share the net's metal.
# Returns a dictionary of counts, 'added' the number of new diodes.
proc protect_macro_nets {prefix} {
  set db_block [ord::get_db_block]
  set counts [dict create added 0 sram_pins 0 block_pins 0 gate_pins 0 beyond_reach 0 tied 0 present 0]

  # pins that diodes already serve
  set served [dict create]
  foreach inst [$db_block getInsts] {
    if {[is_diode $inst]} {
      set property [odb::dbStringProperty_find $inst protects]
      if {$property ne "NULL"} {
        dict set served [$property getValue] 1
      }
    }
  }

  # macro inputs, and cell inputs driven by a hardened level
  set macro_pins {}
  set gate_pins {}
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set hard [expr {[[$inst getMaster] getName] in $::hard_blocks}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {!$hard && [tied_net $net]} {
          dict incr counts tied
        } else {
          lappend macro_pins $iterm
        }
      } elseif {$hard && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && ![is_diode $load_inst]} {
            lappend gate_pins $load
          }
        }
      }
    }
  }

  set boxes [row_boxes]
  set blocked [hard_blockage_boxes]
  set diode_width [[[ord::get_db] findMaster $::antenna_cell] getWidth]
  set added 0
  foreach iterm [concat $macro_pins $gate_pins] {
    set pin [pin_name $iterm]
    if {[dict exists $served $pin]} {
      dict incr counts present
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lassign [iterm_centre $iterm] x y
      lassign [nearest_row_point $boxes $x $y $blocked $diode_width] point distance
      if {$distance > [dbu $::diode_reach]} {
        dict incr counts beyond_reach
        continue
      }
      set kind [expr {[$master getName] in $::hard_blocks ? "block_pins" : "sram_pins"}]
    } else {
      set point [[$iterm getInst] getLocation]
      set kind gate_pins
    }
    set diode [add_diode ${prefix}_$added {*}$point [$iterm getNet]]
    odb::dbStringProperty_create $diode protects $pin
    dict set served $pin 1
    incr added
    dict incr counts $kind
  }
  dict set counts added $added
  return $counts
}

# the largest distance from a diode of protect_macro_nets to the pin that it
# serves, in microns
proc macro_diode_reach {} {
  set db_block [ord::get_db_block]
  set largest 0
  foreach inst [$db_block getInsts] {
    if {![is_diode $inst]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst protects]
    if {$property eq "NULL"} {
      continue
    }
    set served_pin [$property getValue]
    set cut [string last / $served_pin]
    set name [string range $served_pin 0 [expr {$cut - 1}]]
    set pin [string range $served_pin [expr {$cut + 1}] end]
    set served [[$db_block findInst $name] findITerm $pin]
    lassign [iterm_centre $served] x y
    lassign [$inst getLocation] diode_x diode_y
    set largest [expr {max($largest, abs($diode_x - $x) + abs($diode_y - $y))}]
  }
  return [format %.1f [expr {$largest / double([$db_block getDbUnitsPerMicron])}]]
}
