# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# Shift mode holds scan_en high, which turns every scan flop to its scan input and forces the clock gates on.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# CORE CLOCK PORTS
# Every data port has 30% of the shift period outside the block.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [concat \
    [get_ports -filter "direction == input" {mesh_* axi_*}] \
    [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [concat \
    [get_ports -filter "direction == output" {mesh_* axi_*}] \
    [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER CLOCK PORTS
set register_chain 15
set register_inputs [get_ports [list reg_req reg_write {reg_addr[*]} {reg_wdata[*]} [format {scan_in[%d]} $register_chain]]]
set register_outputs [get_ports [list reg_ack {reg_rdata[*]} reg_error [format {scan_out[%d]} $register_chain]]]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# REGISTER PORT CROSSING
# clk and reg_clk stay asynchronous in shift mode. The crossing paths keep the functional bound of one core period
# and have no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asserted asynchronously and reach only the reset synchronizers. Their paths keep the
# functional bound from the pin and have no hold check against an unrelated source.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
