# Scan enable tree

# The scan enable is held constant in every mode, so only slew, capacitance
# and fanout bind it. Repair buffered it net by net with twice the buffers
# that a tree grouped by place needs. Each buffer drives 7 loads, one under
# the fanout limit, because antenna repair at the route stage can add a
# diode to a net.
set db_block [ord::get_db_block]
set root_net [net_after_buffers [[$db_block findBTerm $::scan_enable_port] getNet]]
set group_size [expr {$::fanout_limit - 1}]

# The placer was kept off the net, so its loads hang on the port buffer.
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach load $loads {
  $load disconnect
}

# Size each buffer for four times its estimated load, to keep slew low.
# The estimate takes wire at 0.2 fF/um over 1.5 times the half-perimeter
# and 5 fF a pin, and the limits are the slow Liberty's max_capacitance.
set buffer_limits {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2 sg13g2_buf_8 2.4 sg13g2_buf_16 4.8}

# build the tree level by level, from the loads up
set level 0
set buffer_count 0
while {[llength $loads] > 1} {
  set inputs {}
  set index 0
  foreach group [group_by_place $loads $group_size] {
    set xs [lmap iterm $group {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $group {lindex [pin_xy $iterm] 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set load_pf [expr {(0.2e-3 * 1.5 * [microns [expr {$x_high - $x_low + $y_high - $y_low}]] + 5e-3 * [llength $group])}]
    foreach {master_name limit_pf} $buffer_limits {
      if {$limit_pf >= 4 * $load_pf} {
        break
      }
    }
    set master [[ord::get_db] findMaster $master_name]

    set name scan_enable_tree_${level}_$index
    set buffer [odb::dbInst_create $db_block $master $name]
    $buffer setLocation [expr {($x_low + $x_high - [$master getWidth]) / 2}] [expr {($y_low + $y_high) / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr index
    incr buffer_count
  }
  set loads $inputs
  incr level
  if {$index == 1} {
    break
  }
}
[lindex $loads 0] connect $root_net
puts "scan enable: tree of $level levels, $buffer_count buffers"
