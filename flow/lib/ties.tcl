# Tie cell sharing

# The floorplan gives every tied pin a tie cell of its own, so that the
# placer puts each one beside its load. Here nearby pins of one kind share a
# cell, up to the fanout limit, while the bounding box of the cell and its
# pins stays within tie_span (half-perimeter). The cells left without a load
# are removed only after repair, by remove_unloaded_ties, because the resizer
# keeps its own list of drivers and fails on one that is gone.
set db_block [ord::get_db_block]
set span [dbu $::tie_span]
set shared_ties 0

foreach tie [list $::tie_high $::tie_low] {
  lassign $tie master_name port_name

  # tied pins and their cells
  set pins {}
  set ties {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    lappend ties $inst
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend pins [list $iterm {*}[pin_xy $iterm]]
      }
    }
  }

  # pins in buckets of half a span, and in order from the west
  set bucket_size [expr {max(1, $span / 2)}]
  set buckets [dict create]
  set order {}
  set index 0
  foreach pin $pins {
    lassign $pin iterm x y
    dict lappend buckets "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" $index
    lappend order [list $index $x $y]
    incr index
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  # Grow each group from its west-most free pin, nearest pins first.
  set used [lrepeat [llength $pins] 0]
  set groups {}
  foreach entry $order {
    set seed [lindex $entry 0]
    if {[lindex $used $seed]} {
      continue
    }
    lassign [lindex $pins $seed] iterm x y
    set column [expr {$x / $bucket_size}]
    set row [expr {$y / $bucket_size}]
    set candidates {}
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          if {$other != $seed && ![lindex $used $other]} {
            lassign [lindex $pins $other] - other_x other_y
            lappend candidates [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
          }
        }
      }
    }
    set group [list $seed]
    set box [list $x $y $x $y]
    foreach candidate [lsort -integer -index 1 $candidates] {
      if {[llength $group] >= $::fanout_limit} {
        break
      }
      set other [lindex $candidate 0]
      lassign [lindex $pins $other] - other_x other_y
      lassign $box x_low y_low x_high y_high
      set grown [list [expr {min($x_low, $other_x)}] [expr {min($y_low, $other_y)}] \
        [expr {max($x_high, $other_x)}] [expr {max($y_high, $other_y)}]]
      lassign $grown x_low y_low x_high y_high
      if {$x_high - $x_low + $y_high - $y_low <= $span} {
        lappend group $other
        set box $grown
      }
    }
    foreach member $group {
      lset used $member 1
    }
    lappend groups [list $group $box]
  }

  # Keep the first pin's cell, move it to the middle of its group and hang
  # the other pins on its net.
  foreach entry $groups {
    lassign $entry group box
    set keeper_net [[lindex [lindex $pins [lindex $group 0]] 0] getNet]
    set keeper [[$keeper_net getFirstOutput] getInst]
    lassign $box x_low y_low x_high y_high
    $keeper setLocation [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
    foreach member [lrange $group 1 end] {
      set iterm [lindex [lindex $pins $member] 0]
      $iterm disconnect
      $iterm connect $keeper_net
    }
    incr shared_ties
  }

  puts "ties: [llength $pins] pins on $master_name share [llength $groups] cells"
}
puts "ties: $shared_ties tie cells kept"
