# Flat Hakone-CORR in one corner

source flow/lib/kit.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set memories {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

proc need_file {path what} {
  if {![file readable $path]} {
    error "cannot read $what: $path"
  }
}

# capture a command's output
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

# Skip unloaded drivers, such as unused SRAM outputs, which get no
# parasitics.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation named $name, which is not in the netlist"
  }
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        return 1
      }
    }
  }
  return 0
}

# count warnings matching a pattern
proc warnings {text pattern} {
  return [regexp -all -line "^(\\\[WARNING|Warning).*$pattern" $text]
}

# read the corner's libraries
if {![info exists cell_lib($corner)]} {
  error "unknown corner $corner"
}
puts "flat: corner $corner, mode $mode"
need_file $cell_lib($corner) "cell Liberty"
read_liberty $cell_lib($corner)
foreach memory $memories {
  need_file [sram_lib $memory $corner] "SRAM Liberty"
  read_liberty [sram_lib $memory $corner]
}

# link tiles, no black boxes
need_file $tile_netlist "tile netlist"
need_file $top_netlist "top netlist"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes hakone_corr
foreach tile $tiles {
  set cells [get_cells -quiet $tile]
  if {[llength $cells] != 1 || [get_property $cells ref_name] ne "corr_tile"} {
    error "$tile is not an instance of corr_tile in $top_netlist"
  }
  if {[llength [get_cells -quiet $tile/*]] == 0} {
    error "$tile is empty, so its netlist was not linked"
  }
}
puts "flat: linked $top_netlist with $tile_netlist under [llength $tiles] tiles"

# list SPEF files per instance
set spef_files {}
if {$top_spef ne "" || $tile_spef ne ""} {
  need_file $top_spef "top SPEF"
  need_file $tile_spef "tile SPEF"
  lappend spef_files $top_spef {}
  foreach tile $tiles {
    lappend spef_files $tile_spef $tile
  }
}

proc read_parasitics {} {
  foreach {file path} $::spef_files {
    if {$path eq ""} {
      set text [captured read_spef $file]
    } else {
      set text [captured read_spef -path $path $file]
    }
    set missing [warnings $text {not found}]
    if {$missing > 0} {
      error "$file ([expr {$path eq "" ? "top" : $path}]) names $missing objects that are not in the netlist"
    }
  }
}
read_parasitics

# Propagate the clocks unless asked for ideal ones. The SDC places its port
# budgets at the mean register arrival once the tree is marked built.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set sdc constraints/hakone_corr.$mode.sdc
need_file $sdc "constraints"
set text [captured read_sdc $sdc]
set unmatched [warnings $text {(not found|no valid objects)}]
if {$unmatched > 0} {
  error "$sdc names $unmatched objects that are not in the flat netlist"
}

# Read the SPEF again, because a load that the SDC sets after the first read
# is timed wrongly until the parasitics are read once more.
if {[llength $spef_files]} {
  read_parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set unannotated {}
  foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> name] && [has_loads $name]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    error "[llength $unannotated] loaded drivers have no parasitics, for example [lrange $unannotated 0 2]"
  }
  puts "flat: every loaded driver annotated ($listed drive nothing)"
  set parasitics "$top_spef, with $tile_spef under each tile"
} else {
  set parasitics "none, pin capacitance only"
}
puts "flat: parasitics $parasitics"
