# Hakone-CORR functional mode

# core clock, 140 MHz
create_clock -name clk -period 7.142 [get_ports clk]

# register-port clock, 20 MHz, asynchronous to clk
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Hold scan enable low, as it is in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so that the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hakone_corr.common.sdc]

set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# sample input from the adjacent input capture
set_input_delay {*}$core -max 2.9 [get_ports smp_data]
set_input_delay {*}$core -min 0.0 [get_ports smp_data]

# timing strobe from the far side of the die
set_input_delay {*}$core -max 3.9 [get_ports {tim_dump tim_state}]
set_input_delay {*}$core -min 0.0 [get_ports {tim_dump tim_state}]

# readout link in the notch
set_input_delay {*}$core -max 3.2 [get_ports ro_ready]
set_input_delay {*}$core -min 0.0 [get_ports ro_ready]
set_output_delay {*}$core -max 3.2 [get_ports {ro_data ro_valid ro_last}]
set_output_delay {*}$core -min 0.0 [get_ports {ro_data ro_valid ro_last}]

# register port on reg_clk
set_input_delay {*}$port -max 25.0 [get_ports {reg_req reg_wr reg_addr reg_wdata}]
set_input_delay {*}$port -min 0.0 [get_ports {reg_req reg_wr reg_addr reg_wdata}]
set_output_delay {*}$port -max 25.0 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$port -min 0.0 [get_ports {reg_ack reg_rdata}]

# scan and test ports, a quarter of the period of their chain's clock
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1.786 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 1.786 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$port -max 12.5 [get_ports {scan_in[11]}]
set_input_delay {*}$port -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$port -max 12.5 [get_ports {scan_out[11]}]
set_output_delay {*}$port -min 0.0 [get_ports {scan_out[11]}]
