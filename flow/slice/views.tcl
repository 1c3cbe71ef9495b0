# Timing view of the routed slice at one corner; the abstract, parasitics and
# netlist come with the slow one

# One session a corner, since with several corners loaded every view takes
# the slow corner's clock-to-output. The constraints come without driving
# cells, which the model would otherwise count into every arc.
source [file join [file dirname [info script]] ../../tools/layout_commands.tcl]
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS)
set libraries [dict create slow $::env(SLICE_SLOW_LIBS) fast $::env(SLICE_FAST_LIBS) typical $::env(SLICE_TYPICAL_LIBS)]

read_db $::env(SLICE_DB)
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
layout_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
layout_extract $::env(PLATFORM_DIR)/rcx_patterns.rules

# The model holds the slice's own latency, not the source latency of the SDC.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pts_slice_$corner $views/pts_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pts_slice.lef
  write_spef $views/pts_slice.spef
  write_verilog $views/pts_slice.v
}
