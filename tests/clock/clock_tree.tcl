# Flat clock tree check

source [file join [file dirname [info script]] .. flat_timing read_flat.tcl]

set insertion_limit 4.6
set skew_limit 0.6
set out $::env(FLAT_OUT)
set failures 0

if {$::env(FLAT_CLOCKS) ne "propagated"} {
  error "the clock must be propagated to measure its tree"
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# macro part of a register
proc part {name} {
  if {[regexp {^(u_tile[0-3])/} $name -> tile]} {
    return $tile
  }
  return top
}

# Take each register's arrival midway between early and late, which takes
# out the 5% derates, so that the figures are the tree's own.
sta::find_timing
set arrival {}
set memory_arrival {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at $name"
    }
    if {![regexp { clk ([v^]) \(clock prop\)} [$path tag] -> source_edge]} {
      error "cannot tell the clock edge at $name from the tag [$path tag]"
    }
    if {$source_edge ne "^"} {
      error "$name is clocked by the falling edge of clk, which this check does not measure"
    }
    lappend times [$path arrival]
  }
  set time [expr {([lindex $times 0] + [lindex $times 1]) / 2}]

  # SRAM clock pins may lead their read registers, so they are shown apart.
  if {[get_property $cell ref_name] in $memories} {
    dict set memory_arrival $name $time
  } else {
    dict set arrival $name $time
  }
}
if {[dict size $arrival] == 0} {
  error "no register on clk"
}
puts "clock: $corner corner, [dict size $arrival] registers and [dict size $memory_arrival] SRAM clock pins on clk"

# tabulate arrival by part
set sorted [lsort -real -stride 2 -index 1 $arrival]
lassign [lrange $sorted 0 1] earliest_pin earliest
lassign [lrange $sorted end-1 end] latest_pin latest
set skew [expr {$latest - $earliest}]
set lines {}
lappend lines [format "%-8s %9s %9s %9s %9s" Part Registers "Min ns" "Max ns" "Skew ns"]
foreach part {top u_tile0 u_tile1 u_tile2 u_tile3} {
  set low($part) ""
  set high($part) ""
  set count 0
  dict for {name time} $arrival {
    if {[part $name] ne $part} {
      continue
    }
    incr count
    if {$low($part) eq "" || $time < [lindex $low($part) 1]} {
      set low($part) [list $name $time]
    }
    if {$high($part) eq "" || $time > [lindex $high($part) 1]} {
      set high($part) [list $name $time]
    }
  }
  if {$count == 0} {
    error "no register on clk in $part"
  }
  set spread [expr {[lindex $high($part) 1] - [lindex $low($part) 1]}]
  lappend lines [format "%-8s %9d %9s %9s %9s" $part $count [ns [lindex $low($part) 1]] [ns [lindex $high($part) 1]] [ns $spread]]
}
lappend lines [format "%-8s %9d %9s %9s %9s" macro [dict size $arrival] [ns $earliest] [ns $latest] [ns $skew]]
if {[dict size $memory_arrival]} {
  set memory_times [lsort -real [dict values $memory_arrival]]
  lappend lines [format "%-8s %9d %9s %9s %9s" SRAMs [dict size $memory_arrival] [ns [lindex $memory_times 0]] [ns [lindex $memory_times end]] "not held"]
}

# compare neighbouring tiles both ways
lappend lines "" "Tile to tile"
for {set k 0} {$k < 3} {incr k} {
  set west u_tile$k
  set east u_tile[expr {$k + 1}]
  set west_late [expr {[lindex $high($west) 1] - [lindex $low($east) 1]}]
  set east_late [expr {[lindex $high($east) 1] - [lindex $low($west) 1]}]
  if {$west_late >= $east_late} {
    set pair "[lindex $high($west) 0] later than [lindex $low($east) 0]"
    set worst $west_late
  } else {
    set pair "[lindex $high($east) 0] later than [lindex $low($west) 0]"
    set worst $east_late
  }
  lappend lines [format "  %s - %s  %s ns, %s" $west $east [ns $worst] $pair]
}

# Column registers bit by bit, capture minus launch. A positive figure eats
# into the hold margin of the column bus and a negative one into its setup.
lappend lines "" "Column bus, capture minus launch over the 66 bits"
for {set k 0} {$k < 3} {incr k} {
  set west u_tile$k
  set east u_tile[expr {$k + 1}]
  set offsets {}
  foreach end [find_timing_paths -through [get_pins $west/col_out*] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch "[get_full_name [[[[$end path] start_path] pin] instance]]/CLK"
    set capture "[get_full_name [[[$end path] pin] instance]]/CLK"
    if {![dict exists $arrival $launch] || ![dict exists $arrival $capture]} {
      error "column path $launch -> $capture does not run between two registers on clk"
    }
    lappend offsets [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  }
  if {[llength $offsets] != 66} {
    error "[llength $offsets] column paths found from $west to $east, not 66"
  }
  set offsets [lsort -real $offsets]
  lappend lines [format "  %s - %s  %s to %s ns" $west $east [ns [lindex $offsets 0]] [ns [lindex $offsets end]]]
}

lappend lines "" "Worst pair: $latest_pin at [ns $latest] ns, $earliest_pin at [ns $earliest] ns"

proc judge {item value limit} {
  set ok [expr {$value <= $limit}]
  if {!$ok} {
    incr ::failures
  }
  return [format "%-4s %-28s %s ns, limit %s ns" [expr {$ok ? "PASS" : "FAIL"}] $item $value $limit]
}

# judge insertion and skew
if {$corner eq "slow"} {
  lappend lines [judge "insertion delay, slow" [ns $latest] $insertion_limit]
}
lappend lines [judge "skew, $corner" [ns $skew] $skew_limit]

# write the corner's table
set report [open $out/clock_$corner.txt w]
puts $report "Clock clk, $corner corner"
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
puts "clock: $corner, $failures failures"
if {$failures > 0} {
  exit 1
}
