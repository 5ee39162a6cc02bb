# Flat timing across the tiles

source [file join [file dirname [info script]] read_flat.tcl]

set out $::env(FLAT_OUT)
set label "$mode $corner"
set failures 0
set rows {}
set details [open $out/paths_${mode}_$corner.rpt w]

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Time one group and keep its worst setup and hold. Expected is the exact
# number of startpoints and of endpoints, or "some", and a group without
# paths fails as untimed. With within, every path must start and end under
# the two instances given.
proc time_group {name expected limit within args} {
  set row [list $name]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    set startpoints {}
    set endpoints {}
    set worst ""
    foreach end $ends {
      set start_pin [get_full_name [[[$end path] start_path] pin]]
      set end_pin [get_full_name [[$end path] pin]]
      if {[llength $within] && !([string match [lindex $within 0]/* $start_pin] && [string match [lindex $within 1]/* $end_pin])} {
        puts "FAIL $name: path $start_pin -> $end_pin leaves [join $within " and "]"
        incr ::failures
      }
      dict set startpoints $start_pin 1
      dict set endpoints $end_pin 1
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    set count [dict size $endpoints]
    if {$worst eq ""} {
      lappend row $count - -
      puts "FAIL $name: no $check path"
      incr ::failures
      continue
    }
    set slack [ns [$worst slack]]
    set start [get_full_name [[[$worst path] start_path] pin]]
    set end [get_full_name [[$worst path] pin]]
    lappend row $count $slack "$start -> $end"
    if {[string is integer $expected] && ($count != $expected || [dict size $startpoints] != $expected)} {
      puts "FAIL $name: [dict size $startpoints] startpoints and $count endpoints timed for $check, not $expected"
      incr ::failures
    }
    if {$slack < 0} {
      puts "FAIL $name: $check slack $slack ns, $start -> $end"
      incr ::failures
    }
    sta::redirect_string_begin
    sta::report_path_end $worst
    puts $::details "$name, $check, $::label"
    puts $::details [sta::redirect_string_end]
  }
  puts [format "flat: %-26s setup %8s (%d)  hold %8s (%d)" $name [lindex $row 2] [lindex $row 1] [lindex $row 5] [lindex $row 4]]
  lappend ::rows $row
}

# Tile ports to and from the top level. The column bus between neighbours
# belongs to the column groups instead.
proc tile_pins {tile direction skip} {
  set pins {}
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] ne $direction || $port eq "clk"} {
      continue
    }
    if {[regexp "^${skip}(\\\[|$)" $port]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Column bus between neighbours, every bit. The column register drives
# col_out directly and col_in feeds only the next column register, so the
# paths through col_out are exactly the register-to-register ones.
for {set k 0} {$k < 3} {incr k} {
  set west u_tile$k
  set east u_tile[expr {$k + 1}]
  set bus [get_pins $west/col_out*]
  if {[llength $bus] != 66} {
    error "$west has [llength $bus] col_out pins, not 66"
  }
  time_group "$west -> $east column" 66 1000 [list $west $east] -through $bus
}

# top to tiles and back
foreach tile $tiles {
  set skip [expr {$tile eq "u_tile0" ? "none" : "col_in"}]
  time_group "top -> $tile" some 100000 {} -through [tile_pins $tile input $skip]
  set skip [expr {$tile eq "u_tile3" ? "none" : "col_out"}]
  set outputs [tile_pins $tile output $skip]
  time_group "$tile -> top" some 100000 {} -through $outputs
}

# worst paths anywhere
time_group "any path" some 20 {}

close $details

# write the excerpt
set excerpt [open $out/excerpt_${mode}_$corner.txt w]
puts $excerpt "Mode $mode, $corner corner"
puts $excerpt [format "%-26s %9s %9s %9s %9s" Group "Setup ns" Endpoints "Hold ns" Endpoints]
foreach row $rows {
  lassign $row name setup_count setup setup_path hold_count hold hold_path
  puts $excerpt [format "%-26s %9s %9s %9s %9s" $name $setup $setup_count $hold $hold_count]
}
puts $excerpt "\nWorst paths"
foreach row $rows {
  lassign $row name setup_count setup setup_path hold_count hold hold_path
  puts $excerpt "  $name, setup: $setup_path"
  puts $excerpt "  $name, hold: $hold_path"
}
close $excerpt
puts "flat: $label, $failures failures"
if {$failures > 0} {
  exit 1
}
