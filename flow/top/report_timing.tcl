# Timing of a saved step at the slow corner, by path group: spine, ports and the hub's own paths
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]
if {[info exists ::env(TOP_ROUTED_GUIDES)] && $::env(TOP_ROUTED_GUIDES)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set slices [get_cells -hierarchical -filter "ref_name == [top_env TOP_SLICE_MASTER pts_slice]"]
proc slice_pins {pattern} {
  global slices
  get_pins -of_objects $slices -filter "name =~ $pattern"
}

# summary
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "\n== steering: hub launch registers to slice inputs"
report_checks -to [slice_pins st_*] -group_path_count 4 -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "\n== grants: hub grant registers to slices"
report_checks -to [slice_pins mg_grant] -group_path_count 2 -digits 1 -fields {fanout cap slew}
puts "\n== merge: slice outputs through the OR gates to the hub's arm capture"
report_checks -from [slice_pins mg_*] -group_path_count 4 -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "\n== credits and clear flags: slices to the hub"
report_checks -from [slice_pins cr_*] -group_path_count 2 -digits 1 -fields {fanout cap slew}
puts "\n== input ports"
report_checks -from [all_inputs] -group_path_count 4 -digits 1 -fields {fanout cap slew}
puts "\n== output ports"
report_checks -to [all_outputs] -group_path_count 4 -digits 1 -fields {fanout cap slew}
puts "\n== hold"
report_checks -path_delay min -group_path_count 4 -digits 1

# worst endpoint of each register or bus, for the run record
top_failing_paths $::env(TOP_REPORT)/failing_paths.tsv
