# Hand-off session of the routed top level at one corner: the timing view, with the abstract, netlist
# and parasitics at the slow one, or only the mean clock arrivals or the ports' worst slacks. One
# session a corner.
source [file join [file dirname [info script]] ../../tools/layout_commands.tcl]
set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)

read_db $::env(TOP_ODB)
foreach lib $::env(TOP_CORNER_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The hand-off reads the parasitics that OpenROAD extracts from the DEF. On the spine's long M7 nets
# they agree with sign-off's, where the layout tool's own extraction reads the stages some 30% faster.
set read_parasitics [info exists ::env(TOP_PARASITICS)]
if {$read_parasitics} {
  read_spef $::env(TOP_PARASITICS)
} else {
  layout_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# With TOP_ARRIVALS set, the session only measures each clock's mean arrival at the registers, through
# the sign-off helper that the project's SDC sources, for the hand-off constraints.
if {[info exists ::env(TOP_ARRIVALS)]} {
  set arrivals [open $::env(TOP_ARRIVALS) w]
  foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts $arrivals [format "%s %.2f %s" $clock [mean_clock_arrival $clock] [get_full_name $reference]]
  }
  close $arrivals
} elseif {[info exists ::env(TOP_PORT_SLACK)]} {
  # Worst setup and hold slack of each interface's ports, to set two sets of constraints side by side
  set slacks [open $::env(TOP_PORT_SLACK) w]
  foreach {side ports} {
    from {ig_valid ig_data[*]} from {tm_valid tm_data[*]} from {eg_valid eg_data[*]} from out_ready
    from ring_in_* from scan_in[*] from rst_n from ring_rst_n to ig_ready to tm_ready to eg_ready
    to {out_valid out_data[*]} to ring_out_* to scan_out[*]
  } {
    foreach delay {max min} {
      with_output_to_variable text { report_checks -$side [get_ports $ports] -path_delay $delay -digits 2 }
      if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { set slack none }
      puts $slacks [list $side $ports $delay $slack]
    }
  }
  close $slacks
} else {
  # The model holds the block's own latency, not the source latency of the SDC.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name madtom_pts_$corner $views/madtom_pts_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/madtom_pts.lef
    if {!$read_parasitics} {
      write_spef $views/madtom_pts.spef
    }
    write_verilog $views/madtom_pts.v
  }
}
