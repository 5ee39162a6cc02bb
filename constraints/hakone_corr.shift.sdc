# Hakone-CORR scan shift mode

# both clocks from the tester, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Hold scan enable high, so that every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the reset synchronizers pass the reset pins through.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hakone_corr.common.sdc]

set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# every port on clk, a quarter of the period
set core_inputs [get_ports {smp_data tim_dump tim_state ro_ready scan_en test_mode}]
set core_outputs [get_ports {ro_data ro_valid ro_last}]
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# every port on reg_clk, a quarter of the period
set port_inputs [get_ports {reg_req reg_wr reg_addr reg_wdata scan_in[11]}]
set port_outputs [get_ports {reg_ack reg_rdata scan_out[11]}]
set_input_delay {*}$port -max 10.0 $port_inputs
set_input_delay {*}$port -min 0.0 $port_inputs
set_output_delay {*}$port -max 10.0 $port_outputs
set_output_delay {*}$port -min 0.0 $port_outputs
