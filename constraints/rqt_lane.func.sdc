# rqt_lane functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros get twice the margin: their delay arcs are
# derated by 10%, and their setup and hold checks lengthened by 10% (an early check derate below 1
# would shorten the hold check).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Functional mode keeps the shift enable low, which also leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 2 [get_ports res_ready]
set_load 10 [get_ports {lvl_valid lvl_data[*] lvl_last dec_valid dec_split[*] dec_cost[*]}]

source /opt/signoff/sdc.tcl

# Residual port, west
set core [at_mean_arrival clk]
set residual_inputs [get_ports {res_valid res_first res_data[*] res_qp[*] res_lambda[*]}]
set_input_delay {*}$core -max 400 $residual_inputs
set_input_delay {*}$core -min 0 $residual_inputs
set_output_delay {*}$core -max 400 [get_ports res_ready]
set_output_delay {*}$core -min 0 [get_ports res_ready]

# Level and decision ports, east
set east_inputs [get_ports {lvl_ready dec_ready}]
set east_outputs [get_ports {lvl_valid lvl_data[*] lvl_last dec_valid dec_split[*] dec_cost[*]}]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# Register port, south
set config [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config -max 2250 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 2250 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# The register port crosses between the clocks through two-flop synchronizers on the request and
# the acknowledge, while the handshake holds its address and data. The held access leaves the
# configuration flip-flops on the same edge as the request, and the core uses it two core edges
# after the request's first synchronizer stage captures it. Those paths are bounded to 1.5 ns,
# inside the 2 ns less setup, skew and uncertainty (the specification's register port crossing).
set_max_delay 1500 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The read data and the acknowledge leave the core on one edge, and the configuration side takes
# the data two configuration edges after the acknowledge's first stage, so one cycle bounds it.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks, the bounds above stand for it.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Both resets are asynchronous at the pins and reach only their two-flop synchronizers.
# Bound them to one cycle of their own clock, and drop hold, which the synchronizer covers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan ports, south
# They carry nothing in functional mode, yet their paths stay in the netlist. They are timed like
# the residual port against the clock of their chain, hold included, so that the flow repairs the
# hold at the chain ends that shift mode needs.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$config -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[7]}]
