# FUNCTIONAL MODE
# Scan is off in func: test_mode selects clk at the root mux, and scan_en is low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Both resets are asserted asynchronously and released through the synchronizers, so only their arrival at the
# synchronizers' asynchronous pins is bounded, to one period, and they have no hold check. Their delay counts from
# the clock's source, not from the registers' mean arrival, since the bound leaves the tree's latency out.
set_input_delay -clock clk -max 0 [get_ports {rst_n gather_rst_n}]
set_input_delay -clock clk -min 0 [get_ports {rst_n gather_rst_n}]
set_max_delay -ignore_clock_latency 937 -from [get_ports {rst_n gather_rst_n}]
set_false_path -hold -from [get_ports {rst_n gather_rst_n}]

# scan data, held still in func
set_input_delay {*}$outside -max [expr {0.6 * 937}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.6 * 937}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Each scan_in port reaches only SI pins of scan flops whose SE is scan_en, which is 0 here, so no setup path from
# these ports is ever captured (proof on the top's final database: make check-scan-in-path-top). Hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# scan_out is read only in shift, a scan_clk period after it last changed, and is not read in func, where it follows
# the last flop of a slice's chain (388 ps after the slice's clk pin at SS, before the top's wire). Its func setup is
# bounded by that period instead of by clk. Hold stays timed.
set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out[*]}]

# scan_clk is stopped in func and blocked at the root mux, whose select is held, so no path from it is timed. It takes
# the budget of the other still inputs, because a case value would pick one of the mux's arcs for one stop level, and
# a clock on it would join every register in the timer's clock network.
set_input_delay {*}$outside -max [expr {0.6 * 937}] [get_ports scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_clk]

# slice scan inputs
# Inside the slice each scan_in port reaches only scan flops' SI pins, deselected by scan_en, which is 0 here. The
# views keep the arc, so the path is cut here (proof: scripts/check_scan_in_path.tcl).
set_false_path -to [get_pins {u_slice*/scan_in[*]}]
