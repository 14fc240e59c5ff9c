# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macro has only a typical view, so its delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN
# scan_en has no case analysis here. It falls after the last shift edge and rises after
# the capture edge of every pattern, so its paths to the SE pins and the clock-gate test
# enables are timed with the scan budget.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# WEST EDGE
# The functional ports keep their functional budgets, which the slow clock meets with room.
set issue [get_ports {issue_valid issue_data[*]}]
set_input_delay {*}$outside -max 500 $issue
set_input_delay {*}$outside -min 0 $issue
set_output_delay {*}$outside -max 500 [get_ports issue_ready]
set_output_delay {*}$outside -min 0 [get_ports issue_ready]

set load [get_ports {load_valid load_thread load_reg[*] load_data[*]}]
set_input_delay {*}$outside -max 610 $load
set_input_delay {*}$outside -min 0 $load

set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# EAST EDGE
set core [get_ports {complete_valid complete_thread flush_valid flush_thread}]
set_input_delay {*}$outside -max 445 $core
set_input_delay {*}$outside -min 0 $core

set result [get_ports {result_valid result_tag[*] result_data[*] result_flags[*]}]
set_output_delay {*}$outside -max 500 $result
set_output_delay {*}$outside -min 0 $result

set residue [get_ports {residue_error residue_error_tag[*]}]
set_output_delay {*}$outside -max 610 $residue
set_output_delay {*}$outside -min 0 $residue
