# Cell accounting by class

source flow/lib/kit.tcl
set block $::env(CELLS_BLOCK)
source flow/$block/setup.tcl
set input $::env(CELLS_INPUT)
set reference_netlist $::env(CELLS_SYNTH)
set out $::env(CELLS_OUT)

# Each class: key, label, and the master kinds that it may hold.
set classes {
  logic          "synthesis logic"                          {logic inverter}
  flops          "flip-flops"                               {flop latch}
  scan_flops     "scan flip-flops"                          {scan_flop}
  clock_gates    "clock gates"                              {clock_gate}
  gate_copies    "clock gate copies (GATE_REGION)"          {clock_gate}
  synth_buffers  "synthesis buffers"                        {buffer}
  resized        "resized since synthesis"                  {*}
  tie            "tie cells"                                {tie}
  port_buffers   "port buffers (input*, output*)"           {buffer inverter}
  place_repair   "placement repair (place*)"                {buffer inverter}
  design_repair  "design repair (repair_design)"            {buffer inverter}
  timing_repair  "timing repair (rebuffer*, clone*)"        {*}
  hold           "hold buffers (hold*)"                     {buffer delay}
  clock_tree     "clock tree builder (clkbuf_*, delaybuf_*)" {buffer inverter}
  clock_edits    "clock script (clock_*, *_split_N)"        {buffer delay}
  reset_tree     "reset tree (reset_tree_*)"                {buffer}
  scan_enable    "scan enable tree (scan_enable_tree_*)"    {buffer}
  spares         "spare cells (spare_*)"                    {*}
  pin_diodes     "pin diodes (input_, block_, macro_, repair_, eco_diode_*)" {antenna}
  antenna_repair "antenna repair diodes (ANTENNA_*)"        {antenna}
  fill           "fill cells"                               {fill}
  tap            "tap and end cells"                        {tap}
  sram           "SRAM macros"                              {block}
  hard_blocks    "hardened blocks"                          {block}
  unclassified   "unclassified"                             {*}
}

# Names that OpenROAD and this flow give to the cells they add, by class.
# The clock script copies a builder's buffer as NAME_split_N, so those go
# ahead of the builder's own names. Clock gate copies are found by their
# synthesis gate instead.
set name_rules {
  {^input[0-9]+$}                                              port_buffers
  {^output[0-9]+$}                                             port_buffers
  {^place[0-9]+$}                                              place_repair
  {^(wire|max_cap|max_length|load_slew|fanout|split)[0-9]+$}   design_repair
  {^(rebuffer|clone_?)[0-9]+$}                                 timing_repair
  {^hold[0-9]+$}                                               hold
  {_split_[0-9]+$}                                             clock_edits
  {^clock_}                                                    clock_edits
  {^(clkbuf|clkinv|delaybuf)_}                                 clock_tree
  {^clkload[0-9]+$}                                            clock_tree
  {^reset_tree_[0-9]+_([0-9]+_[0-9]+|root)$}                   reset_tree
  {^scan_enable_tree_[0-9]+_[0-9]+$}                          scan_enable
  {^(input|block|macro|repair|eco)_diode_[0-9]+$}              pin_diodes
  {^ANTENNA_}                                                  antenna_repair
  {^FILLER_}                                                   fill
  {^(TAP|PHY)_}                                                tap
}

# master kinds
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return block
  }
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type eq "CORE_ANTENNACELL" || $name eq $::antenna_cell} {
    return antenna
  }
  if {$name in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
    return tie
  }
  if {[string match *lgcp* $name]} {
    return clock_gate
  }
  foreach {pattern kind} {
    sg13g2_buf_*      buffer
    sg13g2_dlygate*   delay
    sg13g2_inv_*      inverter
    sg13g2_sdf*       scan_flop
    sg13g2_df*        flop
    sg13g2_dlh*       latch
    sg13g2_dll*       latch
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

# Instances of a Yosys netlist as name and master. Escaped names lose their
# backslash and have their brackets escaped, as OpenROAD stores them.
proc netlist_instances {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set instances {}
  foreach {line master name} [regexp -all -line -inline {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $text] {
    if {[string index $name 0] eq "\\"} {
      set name [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
    }
    dict set instances $name $master
  }
  if {[dict size $instances] == 0} {
    error "cells: no instance found in $path"
  }
  return $instances
}

# read the input
puts "cells: reading $input"
if {![file readable $input]} {
  error "cells: cannot read $input"
}
if {[string match *.odb $input]} {
  if {[catch {read_db $input} message]} {
    error "cells: cannot read the database $input: $message"
  }
  set db_block [ord::get_db_block]
  if {$db_block eq "NULL"} {
    error "cells: $input holds no block"
  }
  set instances {}
  foreach inst [$db_block getInsts] {
    lappend instances [$inst getName] [$inst getMaster]
  }
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros {
    read_lef [sram_lef $macro]
  }
  foreach hard_block $hard_blocks {
    set lef build/$hard_block/views/$hard_block.lef
    if {[file exists $lef]} {
      read_lef $lef
    }
  }
  set instances {}
  dict for {name master_name} [netlist_instances $input] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "cells: $name in $input is a $master_name, which no LEF defines"
    }
    lappend instances $name $master
  }
}
if {[llength $instances] == 0} {
  error "cells: $input holds no instance"
}
puts "cells: [expr {[llength $instances] / 2}] instances"

puts "cells: reading the synthesis netlist $reference_netlist"
set reference [netlist_instances $reference_netlist]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cells: no LEF defines $name"
  }
  return $master
}

# Plain flop that a scan flop replaced, such as sg13g2_dfrbpq_1 for
# sg13g2_sdfrbpq_1.
proc plain_twin {master} {
  set name [$master getName]
  if {![regsub {^sg13g2_sdf} $name sg13g2_df twin]} {
    error "cells: [$master getName] is not a scan flop"
  }
  return [find_master $twin]
}

# Class of one instance, from its synthesis master when synthesis made it,
# otherwise from the name that the tool gave it.
proc classify {name master kind} {
  if {[dict exists $::reference $name]} {
    set original [dict get $::reference $name]
    if {$original eq [$master getName]} {
      switch $kind {
        block {
          if {$original in $::hard_blocks} {
            return hard_blocks
          }
          if {$original in $::macros} {
            return sram
          }
          return unclassified
        }
        buffer {
          return synth_buffers
        }
        flop -
        latch {
          return flops
        }
        scan_flop {
          return scan_flops
        }
        clock_gate {
          return clock_gates
        }
        tie {
          return tie
        }
        logic -
        inverter {
          return logic
        }
      }
      return unclassified
    }
    if {$kind eq "scan_flop" && [[plain_twin $master] getName] eq $original} {
      return scan_flops
    }
    if {$kind ni {block fill tap antenna}} {
      return resized
    }
    return unclassified
  }

  # spare groups, their tie cells included
  if {[regexp {^spare_[0-9]+_} $name]} {
    return spares
  }

  # Tie cells are copied per load under names of their own.
  if {$kind eq "tie"} {
    return tie
  }

  # A clock gate copy is named after its synthesis gate with a suffix.
  if {$kind eq "clock_gate"} {
    set original $name
    while {[regsub {_[^_]+$} $original {} original]} {
      if {[dict exists $::reference $original] && [dict get $::reference $original] eq [$master getName]} {
        return gate_copies
      }
    }
    return unclassified
  }
  foreach {pattern class} $::name_rules {
    if {[regexp $pattern $name]} {
      set kinds [lindex [dict get $::class_table $class] 1]
      if {$kinds eq "*" || $kind in $kinds} {
        return $class
      }
      return unclassified
    }
  }
  return unclassified
}

set class_table [dict create]
foreach {key label kinds} $classes {
  dict set class_table $key [list $label $kinds]
  set count($key) 0
  set area($key) 0.0
}

# Count every instance into exactly one class.
set scan_count 0
set scan_extra 0.0
set resized_extra 0.0
set unclassified {}
foreach {name master} $instances {
  set kind [master_kind $master]
  set class [classify $name $master $kind]
  set cell_area [area_um2 $master]
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  if {$kind eq "scan_flop"} {
    incr scan_count
    set scan_extra [expr {$scan_extra + $cell_area - [area_um2 [plain_twin $master]]}]
  }
  if {$class eq "resized"} {
    set original [find_master [dict get $reference $name]]
    set resized_extra [expr {$resized_extra + $cell_area - [area_um2 $original]}]
  }
  if {$class eq "unclassified"} {
    lappend unclassified [list $name [$master getName] $kind]
  }
}

# Synthesis cells that the flow has removed, such as its buffers
set present [dict create]
foreach {name master} $instances {
  dict set present $name 1
}
set removed 0
set removed_buffers 0
set removed_area 0.0
dict for {name master_name} $reference {
  if {![dict exists $present $name]} {
    incr removed
    set master [find_master $master_name]
    if {[master_kind $master] eq "buffer"} {
      incr removed_buffers
    }
    set removed_area [expr {$removed_area + [area_um2 $master]}]
  }
}

# table
set lines {}
lappend lines "Cells of $block in $input"
lappend lines "Synthesis netlist: $reference_netlist"
lappend lines ""
lappend lines [format "%-44s %8s %12s" Class Cells "Area um2"]
set total_count 0
set total_area 0.0
set placed_count 0
set placed_area 0.0
foreach {key label kinds} $classes {
  lappend lines [format "%-44s %8d %12.1f" $label $count($key) $area($key)]
  incr total_count $count($key)
  set total_area [expr {$total_area + $area($key)}]
  if {$key ni {fill tap sram hard_blocks}} {
    incr placed_count $count($key)
    set placed_area [expr {$placed_area + $area($key)}]
  }
}
lappend lines [format "%-44s %8d %12.1f" "cells, fill and macros aside" $placed_count $placed_area]
lappend lines [format "%-44s %8d %12.1f" "every instance" $total_count $total_area]
lappend lines ""
lappend lines [format "Scan flip-flops: %d, %.1f um2 over their plain twins" $scan_count $scan_extra]
lappend lines [format "Resized since synthesis: %d cells, %+.1f um2 over their synthesis masters" $count(resized) $resized_extra]
lappend lines [format "Removed since synthesis: %d cells, of which %d buffers, %.1f um2" $removed $removed_buffers $removed_area]
foreach item $unclassified {
  lappend lines "UNCLASSIFIED [join $item { }]"
}

set file [open $out/cells.txt w]
puts $file [join $lines \n]
close $file
set file [open $out/cells.tsv w]
foreach {key label kinds} $classes {
  puts $file [join [list $key $label $count($key) [format %.1f $area($key)]] \t]
}
puts $file [join [list placed "cells, fill and macros aside" $placed_count [format %.1f $placed_area]] \t]
puts $file [join [list total "every instance" $total_count [format %.1f $total_area]] \t]
close $file
puts [join $lines \n]

if {[llength $unclassified] > 0} {
  error "cells: [llength $unclassified] instances fit no class"
}
puts "cells: every instance classified"
