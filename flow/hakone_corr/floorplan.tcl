# hakone_corr floorplan

set database [ord::get_db]
set top_block [ord::get_db_block]

# grid snapping
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# row site and tile master
foreach lib [$database getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_site [$lib findSite $site]
  }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]

set tile_master [$database findMaster corr_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# collect tiles and memories
set tiles {}
foreach index {0 1 2 3} {
  set inst [$top_block findInst u_tile$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "corr_tile"} {
    error "u_tile$index is not a corr_tile instance"
  }
  lappend tiles $inst
}

proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no $master instance matches $pattern"
}

set bank_north [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_fold\W+u_bank0\W+u_macro}]
set bank_south [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist {u_fold\W+u_bank1\W+u_macro}]
set corr_mem [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist {u_fold\W+u_corr_mem\W+u_macro}]
set eq_mem [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist {u_eq_mem\W+u_macro}]
set memories [list $bank_north $bank_south $corr_mem $eq_mem]

# macro sizes
foreach name {bank_north corr_mem eq_mem} {
  set master [[set $name] getMaster]
  set ${name}_width [microns [$master getWidth]]
  set ${name}_height [microns [$master getHeight]]
}
set bank_width $bank_north_width
set bank_height $bank_north_height

# Count every flip-flop at the area of its scan twin, because scan replacement
# runs after this script and the starting utilization is that of the scan netlist.
set cell_area 0.0
foreach inst [$top_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [$database findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts "floorplan: top-level cell area [format %.0f $cell_area] um2 with scan flip-flops"

# tile row
set tile_channel 19.2
set west_channel 28.8
set tile_clearance $row_height
set die_width [expr {$west_channel + 4 * $tile_width + 3 * $tile_channel}]
set corridor_bottom [snap_up [expr {$tile_height + $tile_clearance}] $row_height]

# notch size
set notch_width_share 0.3
set notch_height_share 0.4
set notch_width [snap_down [expr {$notch_width_share * $die_width}] $site_width]
set notch_x [expr {$die_width - $notch_width}]

# Memories along the north edge take no halo on that edge, and the banks none
# on the notch side.
set sram_halo 20.0
set sram_gap [expr {2 * $sram_halo}]
set sram_footprint [expr {
  ($bank_width + $sram_halo) * ($bank_height + $sram_halo) +
  ($bank_width + $sram_halo) * ($bank_height + 2 * $sram_halo) +
  ($corr_mem_width + 2 * $sram_halo) * ($corr_mem_height + $sram_halo) +
  ($eq_mem_width + 2 * $sram_halo) * ($eq_mem_height + $sram_halo)}]

# The outline is frozen with the RTL, so the corridor is a fixed 49 rows and
# the utilization follows from the cell area. Only the figures below may set
# the die.
set corridor_height [expr {49 * $row_height}]
set free_area [expr {$die_width * $corridor_height +
  ($die_width - $notch_width) * ($notch_height_share / (1.0 - $notch_height_share)) * ($corridor_bottom + $corridor_height) -
  $sram_footprint}]
puts [format "floorplan: top-level logic starts at about %.1f%% of its free rows" [expr {100.0 * $cell_area / $free_area}]]
set corridor_top [expr {$corridor_bottom + $corridor_height}]

# Leave 0.84 um between the top row and the die edge, under the notch and
# along the north edge. The rails are centred on the row edges, and pdngen
# drops the rail under the notch when the gap is smaller (0.42 um too).
set rail_margin 0.84
set notch_y [expr {$corridor_top + $rail_margin}]
set core_top [snap_up [expr {$notch_y / (1.0 - $notch_height_share)}] $row_height]
set die_height [expr {$core_top + $rail_margin}]
set notch_height [expr {$die_height - $notch_y}]

puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, corridor %.2f um from y %.2f" \
  $die_width $die_height $notch_width $notch_height $corridor_height $corridor_bottom]

# hold the frozen outline
foreach {name value frozen} [list width $die_width 2833.92 height $die_height 1486.38 \
                                 notch_width $notch_width 850.08 notch_height $notch_height 597.24] {
  if {abs($value - $frozen) > 0.005} {
    error [format "floorplan: die %s %.2f um differs from the frozen %.2f um" $name $value $frozen]
  }
}

# L-shaped die and core
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site

make_signal_tracks

# place tiles west to east
set index 0
foreach inst $tiles {
  set x [expr {$west_channel + $index * ($tile_width + $tile_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
  incr index
}

# Remove the rows of the tile band, so that the channels stay plain and the
# corridor starts one row above the tiles.
foreach row [$top_block getRows] {
  if {[[$row getBBox] yMin] < [dbu $corridor_bottom]} {
    odb::dbRow_destroy $row
  }
}

# The SRAM pins are on the bottom edge, so the north bank is R0 facing south
# and the lower bank MX facing north, with the fold logic between them.
set bank_x [expr {$notch_x - $bank_width}]
place_macro -macro_name [$bank_north getName] -location [list $bank_x [expr {$core_top - $bank_height}]] -orientation R0 -exact
place_macro -macro_name [$bank_south getName] -location [list $bank_x [expr {$corridor_top + $sram_halo}]] -orientation MX -exact

# check the bank channel
set bank_channel [expr {$core_top - 2 * $bank_height - $corridor_top - $sram_halo - 2 * $sram_halo}]
if {$bank_channel < 10 * $row_height} {
  error "the channel between the visibility banks is only $bank_channel um"
}

# place the coefficient memories
set corr_x [expr {$bank_x - $sram_gap - $corr_mem_width}]
set eq_x [expr {$corr_x - $sram_gap - $eq_mem_width}]
if {$eq_x - $sram_halo < 0} {
  error "the coefficient memories do not fit west of the north bank"
}
place_macro -macro_name [$corr_mem getName] -location [list $corr_x [expr {$core_top - $corr_mem_height}]] -orientation R0 -exact
place_macro -macro_name [$eq_mem getName] -location [list $eq_x [expr {$core_top - $eq_mem_height}]] -orientation R0 -exact

# Draw the SRAM halos as hard blockages, not as instance halos. With instance
# halos pdngen left one of two memories side by side without its Metal5
# straps (PDN-0232).
foreach inst $memories {
  set box [$inst getBBox]
  set halo [dbu $sram_halo]
  odb::dbBlockage_create $top_block [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
    [expr {min([dbu $notch_x], [$box xMax] + $halo)}] [expr {min([dbu $core_top], [$box yMax] + $halo)}]
  $inst setPlacementStatus FIRM
}
foreach inst $tiles {
  $inst setPlacementStatus FIRM
}
cut_rows

# pin rows and columns
set pin_length 0.8
set pin_width 0.2

proc place_pin_column {ports layer x inward y_start y_step} {
  set x [expr {$x + $inward * $::pin_length / 2}]
  set y $y_start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $::pin_length $::pin_width]
    set y [expr {$y + $y_step}]
  }
}

proc place_pin_row {ports layer x_start x_step y inward} {
  set y [expr {$y + $inward * $::pin_length / 2}]
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $::pin_width $::pin_length]
    set x [expr {$x + $x_step}]
  }
}

proc port_bits {pattern} {
  return [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
}

# samples west, element 15 north
set smp_ports [port_bits smp_data*]
set smp_step [expr {4 * 0.42}]
set smp_start [snap_up [expr {($corridor_top + $die_height - [llength $smp_ports] * $smp_step) / 2}] 0.42]
place_pin_column $smp_ports Metal3 0 1 $smp_start $smp_step

# Put the timing strobe on the west edge beside the corridor, next to the
# dump timer at the marker stage, so that the only long wire is the one that
# the 3.9 ns budget already covers outside the block.
set tim_ports [port_bits tim_*]
place_pin_column $tim_ports Metal3 0 1 [snap_up [expr {$corridor_bottom + $corridor_height / 2}] 0.42] $smp_step

# readout between the banks
set ro_ports [concat [port_bits ro_data*] [port_bits ro_valid] [port_bits ro_last] [port_bits ro_ready]]
set ro_low [expr {$corridor_top + $sram_halo + $bank_height}]
set ro_high [expr {$core_top - $bank_height}]
set ro_step [expr {2 * 0.42}]
set ro_start [snap_up [expr {($ro_low + $ro_high - [llength $ro_ports] * $ro_step) / 2}] 0.42]
place_pin_column $ro_ports Metal3 $notch_x -1 $ro_start $ro_step

# Bring the register port, resets and scan to the notch's south edge, where
# the housekeeping block sits. The corridor below it reaches every tile's pin
# group, which holds 8 of the 12 scan chains.
set house_ports [concat [port_bits reg_*] [port_bits rst_n] [port_bits test_mode] [port_bits scan_*]]
set house_step [expr {4 * 0.48}]
set tile_pin_reach 200.0
set house_start [snap_up [expr {max($notch_x, [microns [[[lindex $tiles end] getBBox] xMin]] + $tile_pin_reach) + 10.0}] 0.48]
if {$house_start + [llength $house_ports] * $house_step > $die_width} {
  error "the register and scan pins do not fit on the notch's south edge"
}
place_pin_row $house_ports Metal4 $house_start $house_step $notch_y -1

# Clock on the north edge in the gap between the correction memory and the
# north bank. The gap lies close to the middle of the four tile clock pins, so
# the trunk splits into nearly equal halves along the corridor.
set clock_x [snap_down [expr {[microns [[$corr_mem getBBox] xMax]] + $sram_halo}] 0.48]
place_pin_row [port_bits clk] Metal4 $clock_x 0 $die_height -1

# check every port's pin
set unplaced {}
foreach bterm [$top_block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
