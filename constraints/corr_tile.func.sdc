# corr_tile functional mode

# core clock, 140 MHz
create_clock -name clk -period 7.142 [get_ports clk]

# Hold scan enable low, as it is in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low as the top level does. The tile does not read it.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] corr_tile.common.sdc]

set core [at_mean_arrival clk]

# column bus from the west neighbour's column register
set_input_delay {*}$core -max 3.8 [get_ports col_in]
# The west neighbour's clock can lead this tile's by 0.6 ns. The negative
# minimum makes the flow put about 0.5 ns of delay before the column register.
set_input_delay {*}$core -min -0.5 [get_ports col_in]

# column register to the east neighbour
set_output_delay {*}$core -max 3.8 [get_ports col_out]
set_output_delay {*}$core -min 0.0 [get_ports col_out]

# row samples, coefficient load and dump shift from corridor registers
set corridor_inputs [get_ports {row_in eqc_valid eqc_sel eqc_data dmp_shift}]
set_input_delay {*}$core -max 2.0 $corridor_inputs
set_input_delay {*}$core -min 0.0 $corridor_inputs

# dump word to a corridor register
set_output_delay {*}$core -max 2.0 [get_ports dmp_data]
set_output_delay {*}$core -min 0.0 [get_ports dmp_data]

# core reset, synchronized at the top level
set_input_delay {*}$core -max 3.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# scan and test ports, a quarter of the period
set_input_delay {*}$core -max 1.786 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$core -max 1.786 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]
