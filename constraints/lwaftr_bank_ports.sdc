# Bank partition: margins, derates and port budgets common to every mode

set period [get_property [get_clocks clk] period]

# clk
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# port groups
set lookup_inputs [get_ports {up_req_* dn_req_*}]
set table_inputs [get_ports {wr_*}]
set reset_input [get_ports rst_n]
set results [get_ports {up_res_* dn_res_*}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# loads
# The drivers are in their own file, which the timing views leave out.
set_load 10 $results
set_load 10 $scan_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lookups, table operations and reset from the top's crossbar
set_input_delay {*}$outside -max 600 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_input_delay {*}$outside -max 600 $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set_input_delay {*}$outside -max 600 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# results to the top's merge
set_output_delay {*}$outside -max 550 $results
set_output_delay {*}$outside -min 0 $results

# scan access, 40% of the period
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
