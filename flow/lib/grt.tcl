# Global route stage

source flow/lib/load.tcl
source flow/lib/diodes.tcl
load_stage cts
cut_scan_enable_paths
set reports $out/reports

# Put a diode beside each input pin of a hardened level, because the level
# above has no rows in the channels between the tiles for diodes of its own,
# and its router cannot see the gates behind the pin.
set diodes 0
if {$protect_inputs} {
  set boxes [row_boxes]
  set db_block [ord::get_db_block]
  foreach bterm [$db_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    add_diode "input_diode_$diodes" {*}[lindex [nearest_row_point $boxes $x $y] 0] [$bterm getNet]
    incr diodes
  }
  global_connect
  detailed_placement
  puts "grt: $diodes diodes beside the input pins"
}

# Diodes beside the SRAM inputs and the cells that a hardened level drives
# (flow/lib/diodes.tcl), placed before routing so that the repairs see them.
set macro_diodes [protect_macro_nets macro_diode]
if {[dict get $macro_diodes added] > 0} {
  global_connect
  detailed_placement
}
puts "grt: macro edge diodes $macro_diodes"

# Hold back part of each layer's tracks for the detailed router.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
  write_db $out/grt_failed.odb
  error "grt: global route failed, database in grt_failed.odb: $message"
}

# repair on global-route parasitics
estimate_parasitics -global_routing
report_stage grt_before_repair
repair_design -slew_margin $design_margin -cap_margin $design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
# diodes for the cells that the repairs put on nets from a hardened level
set repair_diodes [protect_macro_nets repair_diode]
if {[dict get $repair_diodes added] > 0} {
  global_connect
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
puts "grt: diodes after the repairs $repair_diodes"
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt [list "input_diodes $diodes" {*}[lmap {key value} $macro_diodes {list diodes_$key $value}] \
  "repair_diodes [dict get $repair_diodes added]" "macro_diode_reach_um [macro_diode_reach]"]
write_db $out/grt.odb
puts "grt: $design written to $out/grt.odb"
