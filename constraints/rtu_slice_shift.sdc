# SHIFT MODE
# Shift holds test_mode and scan_en high for the whole scan load. test_mode reaches only the clock gates' SE pins,
# and it is left free: with SE held at 1 the kit's gate passes no rising edge, and every register behind a gate
# would have no clock.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# The top selects scan_clk onto the one tree, so it enters the slice on the clk port.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.6 * 10000}]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports and test_mode, which the top holds still during shift
set_input_delay {*}$outside -max $budget [get_ports {test_mode rst_n dist_valid dist_kind[*] dist_slot dist_entry[*] dist_data[*] red_credit}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode rst_n dist_valid dist_kind[*] dist_slot dist_entry[*] dist_data[*] red_credit}]
set_output_delay {*}$outside -max $budget [get_ports {dist_credit red_valid red_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dist_credit red_valid red_data[*]}]
