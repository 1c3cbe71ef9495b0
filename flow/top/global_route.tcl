# Global route of the placed top, to measure overflow and track use over the arms
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layers.tcl]

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source [file join [file dirname [info script]] fastroute.tcl]

global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_REPORT)/congestion.rpt
write_guides $::env(TOP_REPORT)/route.guide

# timing on the global routes
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
top_failing_paths $::env(TOP_REPORT)/failing_paths_groute.tsv

write_db $::env(TOP_REPORT)/groute.odb
write_def $::env(TOP_REPORT)/groute.def
