# SHIFT MODE
# Shift holds test_mode and scan_en high for the whole scan load.
set_case_analysis 1 [get_ports scan_en]

# test_mode is held on the root mux and the slices' pins, not at its port, since it also drives the SE pins of the
# top's clock gates: with SE held at 1 the kit's gate passes no rising edge, and every register behind a gate would
# have no clock. The mux's inputs select scan_clk (A2 comes from test_mode through the inverter).
set_case_analysis 1 [get_pins {u_clock_mux.u_mux/B2 u_slice*/test_mode}]
set_case_analysis 0 [get_pins u_clock_mux.u_mux/A2]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports and test_mode, held still during shift
set_input_delay {*}$outside -max 6000 [get_ports {test_mode ing_valid ing_kind[*] ing_dest[*] ing_type[*] ing_data[*] res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode ing_valid ing_kind[*] ing_dest[*] ing_type[*] ing_data[*] res_ready}]
set_output_delay {*}$outside -max 6000 [get_ports {ing_credit ing_active ing_error res_valid res_dest[*] res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ing_credit ing_active ing_error res_valid res_dest[*] res_data[*]}]

# clk is stopped in shift and blocked at the root mux, whose select is held, so no path from it is timed. It takes the
# budget of the other still inputs, because a case value would pick one of the mux's arcs for one stop level, and a
# clock on it would join every register in the timer's clock network.
set_input_delay {*}$outside -max 6000 [get_ports clk]
set_input_delay {*}$outside -min 0 [get_ports clk]

# Both resets are asserted asynchronously and released through the synchronizers, so only their arrival at the
# synchronizers' asynchronous pins is bounded, to one period of clk, and they have no hold check. Their delay counts
# from the clock's source, not from the registers' mean arrival, since the bound leaves the tree's latency out.
set_input_delay -clock scan_clk -max 0 [get_ports {rst_n gather_rst_n}]
set_input_delay -clock scan_clk -min 0 [get_ports {rst_n gather_rst_n}]
set_max_delay -ignore_clock_latency 937 -from [get_ports {rst_n gather_rst_n}]
set_false_path -hold -from [get_ports {rst_n gather_rst_n}]
