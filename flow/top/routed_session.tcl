# The session of a repair on the routed top: both corners' libraries, the database, the long nets'
# layers (layers.tcl), the wire models and the cells that repairs may not use. Sourced first by
# route_repair.tcl, route_skew.tcl, route_last.tcl and route_ports.tcl.
source [file join [file dirname [info script]] ../../tools/layout_commands.tcl]
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
define_corners slow fast
foreach lib $::env(TOP_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(TOP_ODB)
source [file join [file dirname [info script]] layers.tcl]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(TOP_DONT_USE_CELLS)

# A buffer beside a driver that is already a strong buffer gains nothing, since the edge is the
# wire's, and the insertion only reroutes the net, over the arm where M7 is nearly full: each pin
# over the limit in TR49 and TR51 sat behind two to four buffers stacked so, with its stretch moved
# to a track 16 um off and 41 um of M4 jogs (49.5 fF against TR44's 31.9 fF, 339 against 160 ps).
proc top_strong_driver {driver} {
  regexp {^BUFx(12f|16f|24)_} [get_property [get_cells -of_objects $driver] ref_name]
}

# Spine repeaters and merge gates keep their mark, which insertion refuses: it is lifted from the
# net and its cells, and the cells that had it are returned, to get it back after the insertion.
proc top_release_net {net} {
  set held [get_cells -of_objects [get_pins -of_objects $net]]
  set held [lmap inst $held { if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} { set inst } else { continue } }]
  if {[llength $held]} { unset_dont_touch $held }
  unset_dont_touch $net
  return $held
}

# Ends an incremental global route with the first route's layers and routes the changed nets in
# detail; markers left after the first start take one more start of 16 passes (eight in TR60, where
# spaced nets met a full M7). Returns the markers left.
proc top_route_changes {} {
  top_route_layers
  global_route -end_incremental
  detailed_route -droute_end_iter 8 -verbose 0
  set left [top_finish_route]
  if {$left > 0} {
    detailed_route -droute_end_iter 16 -verbose 0
    set left [top_finish_route]
  }
  return $left
}
