# FUNCTIONAL MODE
# Scan is off in func: test_mode and scan_en are tied low by the top.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its arcs take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# Timing views are written without port drivers, because write_timing_model adds the driver to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port meets a flop inside the slice, and 60% of the period is left to the top.
# Mean arrival of clk at the registers at SS: 359.2 ps
# The budgets below have that arrival written in, so they hold only with the routed tree's own delays.
set_propagated_clock [all_clocks]
set outside [at_mean_arrival clk]

# distributor
set_input_delay -clock clk -max 921.4 [get_ports {dist_valid dist_kind[*] dist_slot dist_entry[*] dist_data[*]}]
set_input_delay -clock clk -min 359.2 [get_ports {dist_valid dist_kind[*] dist_slot dist_entry[*] dist_data[*]}]
set_output_delay -clock clk -max 203.0 [get_ports dist_credit]
set_output_delay -clock clk -min -359.2 [get_ports dist_credit]

# reducer
set_output_delay -clock clk -max 203.0 [get_ports {red_valid red_data[*]}]
set_output_delay -clock clk -min -359.2 [get_ports {red_valid red_data[*]}]
set_input_delay -clock clk -max 921.4 [get_ports red_credit]
set_input_delay -clock clk -min 359.2 [get_ports red_credit]

# reset and scan data
set_input_delay -clock clk -max 921.4 [get_ports {rst_n scan_in[*]}]
set_input_delay -clock clk -min 359.2 [get_ports {rst_n scan_in[*]}]
set_output_delay -clock clk -max 203.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min -359.2 [get_ports {scan_out[*]}]
