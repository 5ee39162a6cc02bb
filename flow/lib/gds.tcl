# GDS stage

source flow/lib/kit.tcl
set block $::env(FLOW_BLOCK)
source flow/$block/setup.tcl
set out $::env(FLOW_OUT)

# collect LEF and GDS files
set lef_files [list $tech_lef $cell_lef]
set gds_files [list $cell_gds]
foreach macro $macros {
  lappend lef_files [sram_lef $macro]
  lappend gds_files [sram_gds $macro]
}
foreach hard_block $hard_blocks {
  lappend lef_files build/$hard_block/views/$hard_block.lef
  lappend gds_files build/$hard_block/final.gds
}

# stream with KLayout
puts "gds: streaming $out/final.def"
set status [catch {exec klayout -zz -r flow/lib/gds.py \
  -rd def_file=$out/final.def \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd tech_file=$klayout_tech \
  -rd layer_map=$layer_map \
  -rd design=$design \
  -rd out_file=$out/final.gds 2>@1} output]
puts $output
if {$status} {
  error "gds: klayout failed"
}
