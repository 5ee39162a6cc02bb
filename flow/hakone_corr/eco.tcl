# hakone_corr ECO edits

# Repair on the extracted parasitics of the routed top. The repairs before
# routing worked on estimates, whose wire loads and clock arrivals differ from
# the extracted ones.
# Setup repair leaves out rebuffering, which needs global routes that a routed
# database lacks (RSZ-0074).
set eco_setup_margin 0.05

# Keep the weak buffers and the delay cells out of the design repair, because
# the ECO times the nets that it creates without wires until they are routed.
# In run record 10 a fanout split with a sg13g2_buf_1 drove 0.41 pF once
# routed and took the reset into u_tile3 from +0.142 ns to -0.216 ns.
set eco_excluded_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Size up every driver that design repair leaves above 75% of its
# capacitance limit. repair_design buffers along estimated wires, and the
# detailed router may lengthen wires that the ECO did not touch. In run
# record 11 repair_design left three inverters between the register-port
# front end and the register file at up to 323 fF against 300, and the ECO's
# routing took a reset synchronizer's net from 250 fF to 300 fF.
# The kit's slow Liberty gives every output 0.3 pF of limit per unit of
# drive, so the margin is set as a design limit for one size at a time.
set eco_capacitance_fraction 0.75

proc size_up_overloaded_drivers {} {
  set report $::reports/eco_capacitance.rpt
  set overloaded [dict create]
  foreach size {1 2 4 8 16} {
    set_max_capacitance [expr {$::eco_capacitance_fraction * 0.3 * $size}] [current_design]
    report_check_types -max_capacitance -violators > $report
    foreach line [split [exec cat $report] \n] {
      if {![regexp {^\s*(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name load]} {
        continue
      }
      set cell [get_cells -of_objects [get_pins $pin_name]]
      set master [get_property $cell ref_name]
      if {[regexp {^(sg13g2_\w+_)([0-9]+)$} $master -> base cell_size] && $cell_size == $size} {
        dict set overloaded $pin_name [list $cell $base $size $load]
      }
    }
  }
  set_max_capacitance 1000 [current_design]

  # Choose the smallest size that carries the load at the same fraction.
  set sized 0
  dict for {pin_name entry} $overloaded {
    lassign $entry cell base size load
    set needed [expr {$load / ($::eco_capacitance_fraction * 0.3)}]
    set chosen ""
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && $candidate >= $needed && [[ord::get_db] findMaster $base$candidate] ne "NULL"} {
        set chosen $base$candidate
        break
      }
    }
    if {$chosen eq ""} {
      puts "eco: $pin_name ($base$size) at [format %.0f [expr {$load * 1000}]] fF, no larger size"
      continue
    }
    replace_cell $cell $chosen
    puts "eco: [get_full_name $cell] $base$size -> $chosen, [format %.0f [expr {$load * 1000}]] fF"
    incr sized
  }
  puts "eco: $sized drivers sized up"
}

# Split each clock leaf whose register pins see more than 0.15 ns of slew at
# the slow corner, about 120 ps at typical against sign-off's 150 ps. The
# builder clusters flops by distance alone, and in run record 12 two reg_clk
# leaves held flops on both sides of the lower bank. Their routes went round
# the bank's west end and reached 0.30 ns (246 ps at typical).
set eco_clock_slew_limit 0.15

proc split_stretched_clock_leaves {} {
  set db_block [ord::get_db_block]
  set nets [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property $pin slew_max] > $::eco_clock_slew_limit} {
        set net [$iterm getNet]
        dict set nets [$net getName] $net
      }
    }
  }

  dict for {name net} $nets {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      puts "eco: clock net $name is driven by [$driver getName], not a buffer, and is not split"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      puts "eco: clock net $name has one sink and is not split"
      continue
    }

    # Cut the sinks at the widest gap along the longer side, keep the group
    # nearer the driver and give the other a copy of it.
    set points [lmap iterm $sinks {list $iterm {*}[pin_xy $iterm]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $points]} {incr i} {
      set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    lassign [pin_xy [$driver findITerm X]] driver_x driver_y
    set far {}
    set far_distance -1
    foreach group [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]] {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {$distance > $far_distance} {
        set far [lmap point $group {lindex $point 0}]
        set far_distance $distance
        set far_centre [list $centre_x $centre_y]
      }
    }
    set index 0
    while {[$db_block findInst "[$driver getName]_split_$index"] ne "NULL"} {
      incr index
    }
    set copy_name "[$driver getName]_split_$index"
    set master [$driver getMaster]
    set copy [odb::dbInst_create $db_block $master $copy_name]
    $copy setLocation [expr {[lindex $far_centre 0] - [$master getWidth] / 2}] [lindex $far_centre 1]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $db_block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts "eco: clock net $name split, [llength $far] of [llength $sinks] sinks moved to $copy_name"
  }
}

proc eco_edits {} {
  split_stretched_clock_leaves

  # Free test_mode, so that the nets that it holds constant in func are
  # repaired for shift as well.
  unset_case_analysis [get_ports test_mode]
  set_dont_use $::eco_excluded_cells
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_use $::eco_excluded_cells
  size_up_overloaded_drivers
  set_case_analysis 0 [get_ports test_mode]

  repair_timing -setup -setup_margin $::eco_setup_margin -sequence unbuffer,sizeup,swap -repair_tns 100
  repair_timing -hold -hold_margin $::hold_margin
}
