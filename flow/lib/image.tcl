# Layout picture

source flow/lib/load.tcl
read_db $out/place.odb

# cell outlines only, with the register groups in highlight colours
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set colour 0
foreach {label pattern} $image_groups {
  set count [select -name $pattern -type Inst -highlight $colour]
  puts "image: colour $colour shows $count cells of $label"
  incr colour
}

set die [[ord::get_db_block] getDieArea]
set margin 10.0
save_image -width 1000 -area [list [expr {-$margin}] [expr {-$margin}] \
  [expr {[microns [$die xMax]] + $margin}] [expr {[microns [$die yMax]] + $margin}]] \
  $out/reports/place.png
puts "image: $out/reports/place.png written"
exit
