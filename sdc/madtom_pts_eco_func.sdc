# madtom_pts after the I/O ECO, functional mode (times in ps, loads in fF)

# The base revision's constraints hold unchanged but for two interface budgets, which are set again
# below. A set_input_delay or set_output_delay on the same port, clock and edge replaces the earlier one.
source [file join [file dirname [info script]] madtom_pts_func.sdc]

# traffic manager
set_input_delay {*}$core_outside -max 462 [get_ports {tm_valid tm_data[*]}]
set_output_delay {*}$core_outside -max 462 [get_ports tm_ready]

# exporter
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {out_valid out_data[*]}]
