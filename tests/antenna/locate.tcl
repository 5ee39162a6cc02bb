# Name the cell under each antenna marker, and the nets on its input pins.
# A gate that breaks a cumulative rule on one layer breaks it on every layer
# above, so each place is named once, with its lowest layer's rule.

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(ANTENNA_MARKERS)]
set lines [split [read $file] \n]
close $file

set seen [dict create]
foreach line $lines {
  if {![regexp {^marker (\S+) (\S+) (\S+) (\S+)$} $line match rule x y ratio]} {
    continue
  }
  if {[dict exists $seen "$x $y"]} {
    continue
  }
  dict set seen "$x $y" 1
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found "no cell"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set found [format "inside %s (%s) at %.2f %.2f of its own" [$inst getName] [$master getName] \
          [expr {($px - [$box xMin]) / double($dbu)}] [expr {($py - [$box yMin]) / double($dbu)}]]
      } else {
        set nets {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
          }
        }
        set found "[$inst getName] ([$master getName]) [join $nets { }]"
      }
      break
    }
  }
  puts "at $rule ratio $ratio, $x $y: $found"
}
