# rqt_lane scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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

# Shift mode holds the shift enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The always-on clock gates take the inverted shift enable as their enable, so the line above
# holds their ENA at 0 and their SE at 1, and by the cell's state table each passes the clock.
# OpenSTA's constant propagation takes a clock gate's output as 0 whenever its enable pin is 0,
# whatever its test enable: it would stop the clock at these gates and leave the registers,
# clock-gate enables and SRAM enables behind them with no clock edge and no check in this mode.
# Their ENA is given 1 instead. With SE at 1 the gate's output is the clock whether ENA is 0 or
# 1, and no check of the cell is active on ENA, so no path of the mode is added or removed.
set_case_analysis 1 [get_pins -hierarchical {*icg_always.u_cell*/ENA}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 2 [get_ports res_ready]
set_load 10 [get_ports {lvl_valid lvl_data[*] lvl_last dec_valid dec_split[*] dec_cost[*]}]

source /opt/signoff/sdc.tcl

# Core-side ports and chains 0 to 6
set core [at_mean_arrival clk]
set core_inputs [get_ports {res_valid res_first res_data[*] res_qp[*] res_lambda[*] lvl_ready dec_ready}]
set core_outputs [get_ports {res_ready lvl_valid lvl_data[*] lvl_last dec_valid dec_split[*] dec_cost[*]}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port and chain 7, which holds the configuration-clock flip-flops
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# No chain crosses between the clocks, but the functional crossings of the register port stay in
# the netlist. Bound them as in functional mode, and drop their hold, which has no meaning here.
set_max_delay 1500 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Both resets stay asynchronous at the pins and reach only their two-flop synchronizers. With
# the shift enable high each synchronizer takes its scan input, but the scan flip-flop's view
# keeps a setup and hold check on its data input, so each reset is bounded as in functional mode:
# rst_n to one core cycle at the faster grade, cfg_rst_n to one configuration cycle. Hold is
# dropped, which the synchronizers cover.
set_max_delay 875 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
