# Port paths on the routed layout, as sign-off extracts it, after the last repair: the paths from the
# inputs in TOP_PORT_REPAIR_INPUTS whose slack is under TOP_PORT_MARGIN take the moves of
# path_repair.tcl (other sizes or thresholds, like pins swapped, a cell copied for the path alone).
# The margin covers two readings of the same budget. Flat timing counts the port budgets from the mean
# clock arrival at all registers, the slices' among them, which on the build of commit a36d115 came
# 35 ps after the mean at the top's own registers, and it read out_ready's path to the output head's
# clock gate at -7.8 ps where the top's sign-off met it. An HB3 hold cell (86 ps) sat on that path
# ahead of the AND2 that the path shares with the grants, whose hold needs it; the I/O ECO could mend
# the path only by copying both. A hold move is checked at the fast corner: no cell's hold slack may
# fall under TOP_PORT_HOLD_MARGIN, or under what it was.
source [file join [file dirname [info script]] routed_session.tcl]
source [file join [file dirname [info script]] path_repair.tcl]
source [file join [file dirname [info script]] ../../eco/clock_network.tcl]
set block [ord::get_db_block]

set work [file rootname $::env(TOP_ODB_OUT)]_ports
top_extract_like_signoff $work/before $::env(TOP_SDC)

set repair_inputs [get_ports $::env(TOP_PORT_REPAIR_INPUTS)]
set repair_selections [list [list -from $repair_inputs]]
set repair_setup_margin [top_env TOP_PORT_MARGIN 50]
set repair_hold_margin [top_env TOP_PORT_HOLD_MARGIN 10]
set repair_steps [top_env TOP_PORT_STEPS 20]
set repair_keep [dict get [clock_network {clk ring_clk}] cells]
set repair_dont_use [lsort -unique [lmap cell [get_lib_cells $::env(TOP_DONT_USE_CELLS)] { get_name $cell }]]
set repair_delay_cells {HB*xp67_ASAP7_75t_*}
set repair_tag route_ports
puts [format "route_ports: before, port paths %.1f ps, setup %.1f ps, hold %.1f ps" \
  [repair_worst] [sta::worst_slack -max] [sta::worst_slack -min]]

top_route_layers -reserves
global_route -start_incremental
set placed [path_repair]
if {[llength $placed]} {
  legalize $placed
  foreach net [lsort -unique [cell_nets $placed]] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
if {[llength $placed]} {
  set left [top_route_changes]
  puts "route_ports: [llength $placed] cells resized or copied, $left markers left"
  if {$left > 0} { error "route_ports: $left router markers left" }
} else {
  top_route_layers
  global_route -end_incremental
}
write_db $::env(TOP_ODB_OUT)

top_extract_like_signoff $work/after
puts [format "route_ports: after, port paths %.1f ps, setup %.1f ps, hold %.1f ps" \
  [repair_worst] [sta::worst_slack -max] [sta::worst_slack -min]]
