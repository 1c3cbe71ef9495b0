# madtom_pts, scan shift mode (times in ps, loads in fF)

# clocks
# Both clock ports carry the one 100 MHz scan clock in this mode, so the two clocks are timed as
# synchronous and every chain, whichever domain it holds, gets setup and hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable and test mode are held high while shifting.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed in test mode.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# record streams and exporter, not used while shifting
set_input_delay {*}$core_outside -max 4000 [get_ports {ig_valid ig_data[*] tm_valid tm_data[*] eg_valid eg_data[*] out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ig_valid ig_data[*] tm_valid tm_data[*] eg_valid eg_data[*] out_ready}]
set_output_delay {*}$core_outside -max 4000 [get_ports {ig_ready tm_ready eg_ready out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ig_ready tm_ready eg_ready out_valid out_data[*]}]

# register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
