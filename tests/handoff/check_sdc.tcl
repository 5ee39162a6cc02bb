# Hand-off SDC check

set level $::env(SDC_LEVEL)
set sdc [file normalize $::env(SDC_FILE)]
set netlist [file normalize $::env(SDC_NETLIST)]
set views [file normalize [expr {[info exists ::env(SDC_VIEWS)] ? $::env(SDC_VIEWS) : "build"}]]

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

proc finish {} {
  if {$::failures > 0} {
    puts "sdc check: $::failures FAIL"
    exit 1
  }
  puts "sdc check: all PASS"
  exit 0
}

puts "sdc check: $level, $sdc"

# plain SDC commands
set sdc_commands {
  current_design set_units create_clock create_generated_clock group_path
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_sense set_clock_transition set_clock_uncertainty set_propagated_clock
  set_data_check set_disable_timing set_false_path set_max_delay set_min_delay
  set_multicycle_path set_input_delay set_output_delay set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_ideal_network set_ideal_latency
  set_ideal_transition set_drive set_driving_cell set_input_transition set_load
  set_fanout_load set_port_fanout_number set_resistance set_timing_derate
  set_max_time_borrow set_min_pulse_width set_max_transition set_max_capacitance
  set_min_capacitance set_max_fanout set_max_area set_operating_conditions
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  set_voltage set_level_shifter_strategy set_level_shifter_threshold
}

# split into commands
set commands {}
check "file" {
  set file [open $sdc]
  set text [read $file]
  close $file
  set pending ""
  set first 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
      set first $number
    }
    append pending $line
    if {[string index $pending end] eq "\\"} {
      set pending [string range $pending 0 end-1]
      continue
    }
    if {[regexp {^\s*(#|$)} $pending]} {
      set pending ""
      continue
    }
    lappend commands [list $first [string trim $pending]]
    set pending ""
  }
  result "file" [expr {[llength $commands] > 0}] "[llength $commands] commands"
}

# allow plain SDC only
check "commands" {
  set others {}
  foreach command $commands {
    lassign $command number body
    set name ""
    regexp {^([^\s\[\{]+)} $body -> name
    regsub -all {\{[^{}]*\}} $body {} unbraced
    if {$name ni $sdc_commands || [string first \$ $unbraced] >= 0} {
      lappend others "line $number: [string range $body 0 60]"
    }
  }
  result "commands" [expr {[llength $others] == 0}] "[llength $others] not plain SDC [lrange $others 0 2]"
}

# refuse file paths
check "paths" {
  set found {}
  foreach command $commands {
    lassign $command number body
    if {[regexp {(^|[\s\[\{"])(/|~|\./|\.\./)} $body] || [regexp {\.(tcl|sdc)\M} $body]} {
      lappend found "line $number: [string range $body 0 60]"
    }
  }
  result "paths" [expr {[llength $found] == 0}] "[llength $found] with a file path [lrange $found 0 2]"
}

# find the slow timing views
set libraries {}
check "views" {
  set settings [interp create]
  $settings eval [list source flow/lib/kit.tcl]
  $settings eval [list source flow/$level/setup.tcl]
  lappend libraries [$settings eval {set cell_lib(slow)}]
  foreach macro [$settings eval {set macros}] {
    lappend libraries [$settings eval [list sram_lib $macro slow]]
  }
  foreach block [$settings eval {set hard_blocks}] {
    lappend libraries $views/$block/views/${block}_slow.lib
  }
  interp delete $settings
  set missing {}
  foreach file [concat $libraries [list $netlist]] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  result "views" [expr {[llength $missing] == 0}] "[llength $libraries] Liberty files and the netlist, [llength $missing] missing $missing"
}

# Read everything from an empty folder, so that no repository file can be
# found, and refuse source in the SDC, since /opt/signoff/sdc.tcl exists on
# this machine.
set scratch [exec mktemp -d]
cd $scratch
rename ::source ::source_refused
proc ::source {args} {
  error "source $args refused"
}

# link the netlist
set linked 0
check "netlist" {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $level
  set linked 1
  result "netlist" 1 "$level linked from [file tail $netlist] in $scratch"
}

# read the SDC in sta
set read 0
check "read in sta" {
  if {!$linked} {
    error "no linked netlist"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set output [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^\s*(?:Warning|Error).*$} $output]
  if {$failed} {
    lappend warnings "stopped: [lindex [split $message \n] 0]"
  }
  set read [expr {!$failed}]
  result "read in sta" [expr {!$failed && [llength $warnings] == 0}] \
    "[llength $warnings] warnings or errors [lrange $warnings 0 3]"
}

# Every output needs an output delay and every register a clock. Every
# input needs an input delay or, as the asynchronous resets have, a
# set_max_delay that bounds its paths.
check "constrained" {
  if {!$read} {
    error "the SDC was not read"
  }
  sta::redirect_string_begin
  set clean [check_setup -verbose -no_output_delay -no_clock]
  set output [sta::redirect_string_end]

  # Spare flops have their clock pins tied low, so they alone may be unclocked.
  set problems {}
  set spare_clocks 0
  foreach line [split [string trim $output] \n] {
    set line [string trim $line]
    if {[regexp {^spare_[0-9]+_df\S*/CLK$} $line]} {
      incr spare_clocks
    } elseif {$line ne "" && ![regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
      lappend problems $line
    }
  }
  if {!$clean && $spare_clocks > 0 && [llength $problems] == 0} {
    set clean 1
  }

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set listed [sta::redirect_string_end]
  set bounded 0
  foreach line [split $listed \n] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0} {
      incr bounded
    } else {
      set clean 0
      lappend problems "$name has no input delay and no bound"
    }
  }
  set clocks [llength [all_clocks]]
  result "constrained" [expr {$clean && $clocks > 0}] [format "%d clocks, %d inputs (%d bounded without input delay), %d outputs, %d spare flop clocks, %s" \
    $clocks [llength [all_inputs]] $bounded [llength [all_outputs]] $spare_clocks [expr {$clean ? "check_setup clean" : [lrange $problems 0 5]}]]
}

# remove the scratch folder
cd /
file delete -force $scratch
finish
