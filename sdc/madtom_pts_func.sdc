# madtom_pts, functional mode (times in ps, loads in fF)

# clocks
create_clock -name clk -period 888 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls are held low in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ingress
set_input_delay {*}$core_outside -max 400 [get_ports {ig_valid ig_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ig_valid ig_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports ig_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ig_ready]

# traffic manager
set_input_delay {*}$core_outside -max 356 [get_ports {tm_valid tm_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tm_valid tm_data[*]}]
set_output_delay {*}$core_outside -max 356 [get_ports tm_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tm_ready]

# egress
set_input_delay {*}$core_outside -max 400 [get_ports {eg_valid eg_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {eg_valid eg_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports eg_ready]
set_output_delay {*}$core_outside -min 0 [get_ports eg_ready]

# exporter
set_input_delay {*}$core_outside -max 311 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 311 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan ports carry nothing in this mode. Each is timed on the clock of its chain with a nominal 100 ps
# outside, so that no endpoint is left unconstrained: the last chain of each partition (hub bit 5,
# slice bits 12, 19 and on to 61) holds ring_clk flops, the others clk flops.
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
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 100 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 100 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

# resets
# Both resets assert asynchronously and release through two-flop synchronizers, so the assertion is
# bounded rather than timed to an edge. The asserted synchronizer output also reaches every register's
# synchronous reset at once, which inside a slice alone takes most of a clk period, so rst_n gets two
# periods to do so. At an output the port's budget counts against the bound.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 1776 -ignore_clock_latency -from [get_ports rst_n]
# The ring's reset has one ring_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk crossings
# Configuration and status cross by request and acknowledge handshakes with held data. Data and toggles
# are bounded to one clk period, so the held word settles well before the synchronized request copies it.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound in the other direction.
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the two unrelated clocks is not defined. Every path between them ends at a synchronizer
# or at a register that only loads behind one.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
