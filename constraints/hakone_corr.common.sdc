# Hakone-CORR constraints shared by every mode

# clock uncertainty
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {reg_ack reg_rdata}]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# asynchronous resets

# rst_n is asserted asynchronously and released through u_rst_core, and in
# shift it bypasses the synchronizer. Bound every path from the pin to one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# No clock launches rst_n, and the tester holds it still while it shifts, so its hold check is cut.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asserted asynchronously and released through u_rst_reg and
# u_rst_reg_core, one in each domain. Bound every path from the pin to one core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports reg_rst_n]
# No clock launches reg_rst_n, and the tester holds it still while it shifts, so its hold check is cut.
set_false_path -hold -from [get_ports reg_rst_n]

# register-port handshake, reg_clk to clk

# The request enters the synchronizer u_reg_core.u_req_sync. One core period
# bounds its wire, so that an access keeps the latency that the interface gives.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells front_request*] -to [get_clocks clk]
# The two clocks have no fixed phase, so a hold check on the request means nothing.
set_false_path -hold -from [get_cells front_request*] -to [get_clocks clk]

# Write flag, address and data are loaded on the reg_clk edge that raises the
# request and held until the acknowledge returns. The core takes them at least
# two clk edges after it first samples the request, so one core period keeps
# every bit settled when it is taken.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells {front_write* front_address* front_wdata*}] -to [get_clocks clk]
# The held fields are stable whenever the core takes them, so their hold check is cut.
set_false_path -hold -from [get_cells {front_write* front_address* front_wdata*}] -to [get_clocks clk]

# register-port handshake, clk to reg_clk

# The acknowledge enters the synchronizer u_reg_front.u_ack_sync. One core
# period bounds its wire, so that an access keeps the latency that the interface gives.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells core_ack*] -to [get_clocks reg_clk]
# The two clocks have no fixed phase, so a hold check on the acknowledge means nothing.
set_false_path -hold -from [get_cells core_ack*] -to [get_clocks reg_clk]

# Read data are written on the clk edge that raises the acknowledge and held
# until the request falls. The front end takes them at least two reg_clk edges
# after it first samples the acknowledge, so one core period leaves over 90 ns.
set_max_delay 7.142 -ignore_clock_latency -from [get_cells core_rdata*] -to [get_clocks reg_clk]
# The read data are stable whenever the front end takes them, so their hold check is cut.
set_false_path -hold -from [get_cells core_rdata*] -to [get_clocks reg_clk]

# port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
