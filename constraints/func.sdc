# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take 10% in place of 5%, and their 50 ps setup
# and hold checks grow to 55 ps. A hold check is an early check, so its factor is 1.10 as well.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# MODE
# Functional mode holds scan_en low, which opens the clock gates to their enables and the scan flops to D.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# MESH CHANNELS
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_clock -max 360 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 360 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

# AXI4 PORT
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max 430 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 430 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# REGISTER PORT CROSSING
# clk and reg_clk are asynchronous. The request and acknowledge pass through two-flop synchronizers, and address,
# data and read data are held while the handshake is pending. Each crossing path is bounded to one core period,
# which keeps the bits of a word within one capture cycle of each other, and has no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and reach only the reset synchronizers. Their paths are bounded
# to one core period from the pin, and have no hold check against an unrelated source.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# SCAN
# Scan data moves only in shift mode, but the ports keep the shift mode's 30% of the period here too.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_clock -max 283 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 283 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set register_chain 15
set register_scan_input [get_ports [format {scan_in[%d]} $register_chain]]
set register_scan_output [get_ports [format {scan_out[%d]} $register_chain]]
set_input_delay {*}$register_clock -max 1500 $register_scan_input
set_input_delay {*}$register_clock -min 0 $register_scan_input
set_output_delay {*}$register_clock -max 1500 $register_scan_output
set_output_delay {*}$register_clock -min 0 $register_scan_output
