# Final stage

source flow/lib/load.tcl
load_stage eco
cut_scan_enable_paths
set reports $out/reports
global_connect

# Write the database, DEF and netlist before extraction, because
# extract_parasitics drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill* [$master getName]] || [$master getName] eq $antenna_cell} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# extract one SPEF per corner
define_process_corner -ext_model_index 0 $rcx_rules
extract_by_corner final

report_stage final
puts "final: $design written to $out/final.odb, final.def, final.v and final_{slow,typ,fast}.spef"
