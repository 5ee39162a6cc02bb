# corr_tile scan shift mode

# tester clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# Hold scan enable high, so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high as the top level does. The tile does not read it.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] corr_tile.common.sdc]

set core [at_mean_arrival clk]

# Every port takes the top level's quarter period plus 4 ns of routing to
# the top's scan pins, 14 ns or 35% of the period.
set_input_delay {*}$core -max 14.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 14.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]

# column bus, with the same neighbour skew as in functional mode
set_input_delay {*}$core -min -0.5 [get_ports col_in]
