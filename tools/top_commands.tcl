# Commands of the layout tool that the top level's scripts reach through
# these procedures, because OpenROAD has no equivalent of them.

# repair settings: area may be spent for time, and late long nets may get
# spacing that cuts their coupling
proc top_repair_settings {} {
  set_opt_config -area_per_period 20
}

proc top_route_settings {} {
  set_opt_config -wide_late_nets 1
}

# layers for a list of nets
proc top_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# final routing pass; returns the markers left
proc top_finish_route {} {
  return [finish_route -verbose]
}

# worst endpoint of each register or bus, as a table
proc top_failing_paths {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

# timer objects of database objects
proc top_sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc top_sta_inst {inst} {
  return [sta::db_to_sta_inst $inst]
}

proc top_sta_net {net} {
  return [sta::db_net_to_sta $net]
}

# register pins reached from ports, and the pins that start the paths to them
proc top_fanout_endpoints {from} {
  return [get_fanout -from $from -endpoints_only]
}

proc top_fanin_startpoints {to} {
  return [get_fanin -to $to -startpoints_only]
}

# cells in the fan-in cones of pins, up to registers (all_fanin -flat -only_cells in OpenSTA)
proc top_fanin_cells {to} {
  return [get_fanin -to $to -flat -only_cells]
}
