# Scan chain stitching

# Link the scan flops into the chains of scan_chains, each a pair of scan
# input and scan output ports, in equal stretches. The flops go in name
# order, so that each unit's registers follow one another and the placer can
# keep the chain short.
proc stitch_scan_chains {} {
  set db_block [ord::get_db_block]

  set named {}
  foreach inst [$db_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set flops [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
  if {[llength $::scan_chains] == 0} {
    return
  }

  # scan enable to every flop
  set enable_net [[$db_block findBTerm $::scan_enable_port] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
  }

  set chain_count [expr {[llength $::scan_chains] / 2}]
  set flop_count [llength $flops]
  set first 0
  set index 0
  foreach {in_port out_port} $::scan_chains {
    set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
    set previous_net [[$db_block findBTerm $in_port] getNet]
    foreach inst [lrange $flops $first $last] {
      [$inst findITerm SCD] connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
    }

    # Move the scan output from its tie cell to the last flop.
    set out_term [$db_block findBTerm $out_port]
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [$tie_net getITermCount] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[$tie_net getITermCount] == 0 && [$tie_net getBTermCount] == 0} {
      odb::dbNet_destroy $tie_net
    }

    puts "scan: $in_port to $out_port holds [expr {$last - $first + 1}] flops"
    set first [expr {$last + 1}]
    incr index
  }
}
