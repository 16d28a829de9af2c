# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# test_mode is left free here, so both clocks pass the root mux (u_clock_mux) onto the one tree. Only one of them
# passes it at a time, so they never time against each other.
set_clock_groups -logically_exclusive -group clk -group scan_clk

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress link
set_input_delay {*}$outside -max 375 [get_ports {ing_valid ing_kind[*] ing_dest[*] ing_type[*] ing_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_kind[*] ing_dest[*] ing_type[*] ing_data[*]}]
set_output_delay {*}$outside -max 375 [get_ports {ing_credit ing_active ing_error}]
set_output_delay {*}$outside -min 0 [get_ports {ing_credit ing_active ing_error}]

# result port
set_output_delay {*}$outside -max 420 [get_ports {res_valid res_dest[*] res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_dest[*] res_data[*]}]
set_input_delay {*}$outside -max 420 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# test_mode and scan_en are left free, so that every clock gate passes the clock and hold is repaired in both
# modes. Both change only while clk and scan_clk are stopped, because the root clock mux switches without
# synchronization, and the next edge comes at least one scan_clk period later. So no clock launches them, and like
# the reset they are bounded to that period, with no hold check.
set_input_delay {*}$outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Both resets are asserted asynchronously and released through the synchronizers, so only their arrival at the
# synchronizers' asynchronous pins is bounded, to one period, and they have no hold check. Their delay counts from
# the clock's source, not from the registers' mean arrival, since the bound leaves the tree's latency out.
set_input_delay -clock clk -max 0 [get_ports {rst_n gather_rst_n}]
set_input_delay -clock clk -min 0 [get_ports {rst_n gather_rst_n}]
set_max_delay -ignore_clock_latency 937 -from [get_ports {rst_n gather_rst_n}]
set_false_path -hold -from [get_ports {rst_n gather_rst_n}]

# scan chains
set shift [at_mean_arrival scan_clk]
set_input_delay {*}$shift -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

# slice scan inputs
# The slices' views keep the setup arc of each scan_in port, but inside the slice that port reaches only the SI
# pins of scan flops whose SE is scan_en, so the clk paths that end there can never be captured: clk drives the
# tree only while test_mode is 0, and no shift happens then. scripts/check_scan_in_path.tcl proves that structure
# on the slice's final netlist. Shift paths on scan_clk keep both checks.
set_false_path -from [get_clocks clk] -to [get_pins {u_slice*/scan_in[*]}]
