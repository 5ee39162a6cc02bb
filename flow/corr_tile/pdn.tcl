# corr_tile power grid

# connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS

# grid on Metal1, Metal4, Metal5
define_pdn_grid -name core -pins $supply_top_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

pdngen
