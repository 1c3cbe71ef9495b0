# pts_slice constraints, in ps and fF, for the modes func and shift and the layout flow

# The layout flow runs in its own mode, func with scan_en left free, so that
# the shift paths between chained flops get hold repair.
set mode func
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set mode $::env(SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
  error "pts_slice.sdc: unknown mode $mode"
}

# clocks
set clk_period 888
set ring_period 5000
if {$mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Both pins are static in each mode, so they are held by case analysis.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "layout"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% either way.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port groups
set steering_inputs [get_ports {st_* mg_grant}]
set hub_outputs [get_ports {cr_* mg_count* mg_valid mg_data*}]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
# Chains 0 to 5 are on clk and the last one, 6, on ring_clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set ring_scan_inputs [get_ports {scan_in[6]}]
set ring_scan_outputs [get_ports {scan_out[6]}]

# Views for the top are written with SDC_NO_DRIVERS set, because the timing
# model would otherwise count the driving cell into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Spine ports on clk. A transfer between a hub register and a slice register
# is one cycle over up to 500 um of repeated wire. We estimate about 35 ps
# per 100 um at SS on M4 to M7, and with the merge OR gates and repeater slew
# we give the spine 300 ps. The 561 ps left after uncertainty and spine are split evenly, so the
# slice keeps 280 ps for its port buffer, the wire to its register and the
# setup or clock-to-output, and the outside of each port sees 581 ps. The hold
# side assumes nothing of the spine.
set spine_outside 581
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max $spine_outside $steering_inputs
set_input_delay {*}$clk_outside -min 0 $steering_inputs
set_output_delay {*}$clk_outside -max $spine_outside $hub_outputs
set_output_delay {*}$clk_outside -min 0 $hub_outputs

# Scan ports of the clk chains take the spine budget in both modes.
set_input_delay {*}$clk_outside -max $spine_outside $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $spine_outside $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Ring ports on ring_clk, with the block's ring budget of 2 ns.
set ring_outside 2000
set ring_clk_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clk_outside -max $ring_outside $ring_inputs
set_input_delay {*}$ring_clk_outside -min 0 $ring_inputs
set_output_delay {*}$ring_clk_outside -max $ring_outside $ring_outputs
set_output_delay {*}$ring_clk_outside -min 0 $ring_outputs
set_input_delay {*}$ring_clk_outside -max $ring_outside $ring_scan_inputs
set_input_delay {*}$ring_clk_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_clk_outside -max $ring_outside $ring_scan_outputs
set_output_delay {*}$ring_clk_outside -min 0 $ring_scan_outputs

# resets
if {$mode ne "shift"} {
  # The reset pins only assert the synchronizers asynchronously here, so they
  # are bounded to one period of their clock and have no hold requirement.
  set_input_delay {*}$clk_outside 0 [get_ports rst_n]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_input_delay {*}$ring_clk_outside 0 [get_ports ring_rst_n]
  set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]
} else {
  # The tester holds both resets inactive while it shifts.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
}

# clock domain crossings
# Configuration and status cross by request and acknowledge handshakes whose
# data is held for at least two destination cycles, and the request goes
# through a two-flop synchronizer. Each direction is bounded to 888 ps, one
# period of clk in func, in both modes, and has no hold requirement.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 888 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
