# Hand-off timing view of the routed top level at one corner; the abstract, parasitics and netlist
# come with the slow one. One session a corner, as for the slice.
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
layout_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The model holds the block's own latency, not the source latency of the SDC.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name madtom_pts_$corner $views/madtom_pts_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/madtom_pts.lef
  write_spef $views/madtom_pts.spef
  write_verilog $views/madtom_pts.v
}
