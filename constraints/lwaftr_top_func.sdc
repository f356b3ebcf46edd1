# lwaftr_top, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode select
# Scan enable is held low, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so their instances get 10% each way.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Port groups
set request_inputs [get_ports {us_req_valid us_req_ip6_src* us_req_ip4_src* us_req_port* us_req_tag*
                               ds_req_valid ds_req_ip4_dst* ds_req_port* ds_req_tag*}]
set request_readies [get_ports {us_req_ready ds_req_ready}]
set results [get_ports {us_vdt_* ds_res_*}]
set config_inputs [get_ports {rst_n cfg_in_valid cfg_in_data* cfg_in_last cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_last}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $request_inputs $config_inputs $scan_inputs]
set_load 10 [concat $request_readies $config_outputs $scan_outputs]
set_load 20 $results

# Port budgets
set outside [at_mean_arrival clk]
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]

# requests from the parser, and their readies
set_input_delay {*}$outside -max 400 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 400 $request_readies
set_output_delay {*}$outside -min 0 $request_readies

# verdicts and results to the encapsulation stage
set_output_delay {*}$outside -max 450 $results
set_output_delay {*}$outside -min 0 $results

# configuration port and reset
set_input_delay {*}$outside -max 550 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 550 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# scan access
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
