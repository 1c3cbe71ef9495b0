# madtom_pts, scan shift mode (times in ps, loads in fF)

# clocks
# Both clock ports carry the one 100 MHz scan clock in this mode, so the two clocks are timed as
# synchronous and every chain, whichever domain it holds, gets setup and hold checks.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every chain holds flops of one clock, and while shifting each flop takes its scan input, so a path
# between the two clocks ends at a data input that the shift does not capture. The trees of the two
# clocks are not matched (ring_clk's is some 450 ps shorter), and hold between them is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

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
# Each port is timed on the clock of its chain: the last chain of each partition (hub bit 5, slice bits
# 12, 19 and on to 61) holds ring_clk flops, the others clk flops.
set ring_chains {5 12 19 26 33 40 47 54 61}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 62} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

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
