# Scan chain stitching

# Keep a synchronizer's first stage off the end of a chain, because the scan
# output would then sample an asynchronous signal.
proc is_sync_first_stage {name} {
  return [regexp {(^|[./])(stage1|async1|sync1)([^A-Za-z0-9]|$)} $name]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# skip port buffers forward
proc net_after_buffers {net} {
  while {$net ne "NULL"} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![string match sg13g2_buf* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Find the pin that the last flop must drive, the port or a port buffer's
# input, and stop at a net that feeds any other pin. Placement's repair
# buffers can sit between the old last flop and the port buffer and serve the
# logic too, and moving such a buffer's input to the new last flop changed the
# function (run record 10).
proc chain_tail_term {bterm} {
  set term $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set sinks [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > 1} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  return $term
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine over horizontal bands from the band nearest
# start_y. A band height of about sqrt(3 A / n) for n flops over an area A
# gives the shortest chain.
proc serpentine_order {flops start_y} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[flop_centre $inst]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_high - $x_low)) * max(1.0, double($y_high - $y_low))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set from_top [expr {abs($start_y - $y_high) < abs($start_y - $y_low)}]

  set bands [dict create]
  foreach point $points {
    set y [lindex $point 2]
    set index [expr {int(($from_top ? $y_high - $y : $y - $y_low) / $band)}]
    dict lappend bands $index $point
  }
  set ordered {}
  set forward 1
  foreach index [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}[lmap point $row {lindex $point 0}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc ends_on_sync_first_stage {inst} {
  set q [[$inst findITerm Q] getNet]
  return [expr {[is_sync_first_stage [$inst getName]] || ($q ne "NULL" && [is_sync_first_stage [$q getName]])}]
}

# stitch by name or location
proc stitch_scan_chains {{order name}} {
  set db_block [ord::get_db_block]
  set flops [scan_flops]
  if {[llength $::scan_chains] == 0} {
    return
  }

  # connect scan enable
  set enable_net [net_after_buffers [[$db_block findBTerm $::scan_enable_port] getNet]]
  foreach inst $flops {
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $enable_net} {
      $enable disconnect
      $enable connect $enable_net
    }
  }

  # group flops by clock
  set chain_clocks [lsort -unique [lmap {in_port out_port clock} $::scan_chains {set clock}]]
  set remaining [dict create]
  foreach inst $flops {
    dict set remaining [$inst getName] $inst
  }
  foreach clock $chain_clocks {
    set members($clock) {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $remaining $name]} {
        lappend members($clock) [dict get $remaining $name]
        dict unset remaining $name
      }
    }
  }
  if {[dict size $remaining] > 0} {
    error "scan: [dict size $remaining] scan flops are clocked by none of $chain_clocks, for example [lindex [dict keys $remaining] 0]"
  }

  # split flops into chains
  foreach clock $chain_clocks {
    set ports {}
    foreach {in_port out_port chain_clock} $::scan_chains {
      if {$chain_clock eq $clock} {
        lappend ports $in_port $out_port
      }
    }
    set chain_count [expr {[llength $ports] / 2}]
    set flop_count [llength $members($clock)]
    if {$order eq "name"} {
      set keyed [lmap inst $members($clock) {list [$inst getName] $inst}]
      set pool [lmap item [lsort -dictionary -index 0 $keyed] {lindex $item 1}]
    } else {
      set keyed [lmap inst $members($clock) {list [lindex [flop_centre $inst] 0] $inst}]
      set pool [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    }

    set first 0
    set index 0
    foreach {in_port out_port} $ports {
      set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
      set chain [lrange $pool $first $last]
      set in_term [$db_block findBTerm $in_port]
      set out_term [$db_block findBTerm $out_port]
      if {$order ne "name"} {
        set chain [serpentine_order $chain [[[lindex [$in_term getBPins] 0] getBBox] yMin]]
      }

      # end the chain on its last flop that is no synchronizer's first stage
      set last_plain [expr {[llength $chain] - 1}]
      while {$last_plain >= 0 && [ends_on_sync_first_stage [lindex $chain $last_plain]]} {
        incr last_plain -1
      }
      if {$last_plain < 0} {
        error "scan: every flop of the chain to $out_port is a synchronizer's first stage"
      }
      set chain [concat [lreplace $chain $last_plain $last_plain] [list [lindex $chain $last_plain]]]

      # link the scan data pins
      set previous_net [net_after_buffers [$in_term getNet]]
      foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne $previous_net} {
          $scan_data disconnect
          $scan_data connect $previous_net
        }
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $db_block "[$inst getName]_scan_q"]
        }
        set previous_net [$q getNet]
      }

      # reconnect the scan output
      set tail [chain_tail_term $out_term]
      set old_net [$tail getNet]
      if {$old_net ne $previous_net} {
        $tail disconnect
        $tail connect $previous_net
        if {$old_net ne "NULL"} {
          foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [$old_net getITermCount] == 1} {
              odb::dbInst_destroy $driver
            }
          }
          if {[$old_net getITermCount] == 0 && [$old_net getBTermCount] == 0} {
            odb::dbNet_destroy $old_net
          }
        }
      }

      puts "scan: $in_port to $out_port on $clock holds [llength $chain] flops in $order order, ending on [[lindex $chain end] getName]"
      set first [expr {$last + 1}]
      incr index
    }
  }
}
