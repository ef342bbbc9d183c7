# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 645 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift off
# scan_en is 0 in functional operation, which selects D at every scan flop and closes the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {dec_valid dec_data[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# west streams
set west_inputs [get_ports {pred_valid pred_data[*] src_valid src_data[*] src_header[*]}]
set_input_delay {*}$core -max 260 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 290 [get_ports {pred_ready src_ready}]
set_output_delay {*}$core -min 0 [get_ports {pred_ready src_ready}]

# east records
set_input_delay {*}$core -max 320 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
set_output_delay {*}$core -max 320 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dec_valid dec_data[*]}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_port -max 1800 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 1800 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# scan ports
# The scan outputs are gated by scan_en and are constant here. The delays on scan_en and the scan outputs keep them
# constrained wherever scan_en is left free. Chain 15 is on reg_clk.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 130 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register_port -max 800 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 130 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$register_port -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[15]}]

# The scan inputs reach only SI pins, which scan_en deselects here, so the tester drives them with no timing in
# functional operation. The bound keeps each route within one clk period, and hold is not checked.
set_max_delay 645 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# resets
# rst_n and reg_rst_n are asynchronous at the pins and enter only the first stage of their own reset synchronizer.
# The bound keeps each route within one period of its clock, and hold is not checked across the asynchronous edge.
set_max_delay 645 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossings
# The request fields are held in reg_clk flops until the synchronized request level returns, and the read data is held
# until the synchronized acknowledge. One clk period bounds the skew between the held fields and their level, and hold
# is not checked because the capturing clock is asynchronous.
set_max_delay 645 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 645 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
