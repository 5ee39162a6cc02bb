# Layout picture

source flow/lib/load.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
read_db $out/$stage.odb

# choose the layers by stage
gui::set_display_controls "Misc/Scale bar" visible true
if {$stage eq "place"} {
  gui::set_display_controls "Layers/*" visible false
  set colour 0
  foreach {label pattern} $image_groups {
    set count [select -name $pattern -type Inst -highlight $colour]
    puts "image: colour $colour shows $count cells of $label"
    incr colour
  }
} else {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# save the die image
set die [[ord::get_db_block] getDieArea]
set margin 10.0
save_image -width 1000 -area [list [expr {-$margin}] [expr {-$margin}] \
  [expr {[microns [$die xMax]] + $margin}] [expr {[microns [$die yMax]] + $margin}]] \
  $out/reports/$stage.png
puts "image: $out/reports/$stage.png written"
exit
