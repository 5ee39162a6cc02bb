# Spare cell groups

# Groups stand at an even pitch on rows of their own level. Rows are cut at
# the placement blockages (SRAM halos, and the notch at the top level), so no
# group lands on an SRAM, in a halo, in the notch or in a channel without
# rows. The cells abut in one row, their inputs on tie-low cells of the group
# and their outputs open. They are fixed, and all but the flop are
# dont_touch, so that repair leaves them alone. The flop stays free, because
# a dont_touch flop stops the clock tree builder.
set spare_cells {
  sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_xor2_1
  sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dfrbp_1
}
set db_block [ord::get_db_block]
set site_width [[[lindex [$db_block getRows] 0] getSite] getWidth]
set pitch [dbu $::spare_pitch]
set reach [expr {$pitch / 4}]

# group width, with one tie-low cell for every fanout_limit inputs
set tie_master [[ord::get_db] findMaster [lindex $::tie_low 0]]
set masters [lmap name $spare_cells {[ord::get_db] findMaster $name}]
set inputs 0
set group_width 0
foreach master $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  incr group_width [$master getWidth]
}
set tie_count [expr {($inputs + $::fanout_limit - 1) / $::fanout_limit}]
incr group_width [expr {$tie_count * [$tie_master getWidth]}]

# row pieces between the blockages
set pieces {}
foreach row [$db_block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$db_block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {[$cut xMin] > $low} {
        lappend kept [list $low [expr {min($high, [$cut xMin])}]]
      }
      if {[$cut xMax] < $high} {
        lappend kept [list [expr {max($low, [$cut xMax])}] $high]
      }
    }
    set spans $kept
  }
  foreach span $spans {
    lappend pieces [list $row {*}$span]
  }
}

# Take the nearest piece within a quarter pitch of each grid point that holds
# a whole group, centred on the point where it can be.
set core [$db_block getCoreArea]
set groups 0
set spares {}
set spare_nets {}
set group_places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set best {}
    set best_distance $reach
    foreach piece $pieces {
      lassign $piece row low high
      set box [$row getBBox]
      set origin [$box xMin]
      set first [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$origin + (($high - $group_width - $origin) / $site_width) * $site_width}]
      if {$last < $first} {
        continue
      }
      set left [expr {$origin + (($x - $group_width / 2 - $origin) / $site_width) * $site_width}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {abs($left + $group_width / 2 - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $left]
      }
    }
    if {$best eq ""} {
      continue
    }

    # cells side by side, then the tie cells
    lassign $best row left
    set bottom [[$row getBBox] yMin]
    set orient [$row getOrient]
    set cells {}
    foreach master $masters {
      set kind [regsub {^sg13g2_} [$master getName] {}]
      lappend cells [odb::dbInst_create $db_block $master spare_${groups}_$kind]
    }
    for {set index 0} {$index < $tie_count} {incr index} {
      lappend cells [odb::dbInst_create $db_block $tie_master spare_${groups}_tielo_$index]
    }
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
    }

    # tie every input low, fanout_limit pins to a tie cell
    set pin 0
    set tie_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
      set net [odb::dbNet_create $db_block spare_${groups}_low_$index]
      [[lindex $cells end-[expr {$tie_count - 1 - $index}]] findITerm [lindex $::tie_low 1]] connect $net
      lappend tie_nets $net
    }
    foreach inst [lrange $cells 0 end-$tie_count] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $tie_nets [expr {$pin / $::fanout_limit}]]
          incr pin
        }
      }
    }
    lappend spares {*}$cells
    lappend spare_nets {*}$tie_nets
    lappend group_places [format "%d %.2f %.2f %s" $groups [microns [lindex $best 1]] [microns $bottom] $orient]
    incr groups
  }
}

# Connect the supplies first, because global_connect skips dont_touch cells.
global_connect
foreach inst $spares {
  if {![string match *df* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# group list for metal-only changes
set report [open $::out/reports/spares.txt w]
puts $report "# group x_um y_um orientation, lower-left corner of each group's first cell"
puts $report "# cells of each group, west to east: [lmap master $masters {$master getName}] and $tie_count [$tie_master getName]"
puts $report [join $group_places \n]
close $report

puts "spares: $groups groups of [llength $masters] cells and $tie_count tie cells at a pitch of $::spare_pitch um, [expr {$groups * ([llength $masters] + $tie_count)}] cells"
