# Long nets keep to the upper layers: over the vertical arm only M7 is free, so its nets stay on M7,
# and elsewhere a net longer than TOP_LONG_NET leaves M2 and M3 to the hub's own wiring. The routers
# and the repairs keep to these layers, and the estimates take their resistance.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]
set ::top_flow_dir [file dirname [file normalize [info script]]]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long [expr {round([top_env TOP_LONG_NET 60] * $dbu)}]
lassign [lmap value [dict get $outline corner] { expr {round($value * $dbu)} }] corner_x corner_y
set arm_floor [expr {round([lindex [dict get $outline slices 0] 1] * $dbu)}]

set vertical {}
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $long} continue
  if {[$box xMax] <= $corner_x && [$box yMax] > $arm_floor} {
    lappend vertical [$net getName]
  } else {
    lappend upper [$net getName]
  }
}

if {[llength $vertical]} { top_net_layers M7 [get_nets $vertical] }
if {[llength $upper]} { top_net_layers M4-M7 [get_nets $upper] }
puts "long nets: [llength $vertical] on M7 over the vertical arm, [llength $upper] on M4 to M7"

# The same in a later session, before an incremental global route: the long nets' layers again (the
# nets that repairs split since), and with -reserves the routing layers and their reserves too.
proc top_route_layers {{reserves ""}} {
  uplevel #0 [list source [file join $::top_flow_dir layers.tcl]]
  if {$reserves eq "-reserves"} {
    set ::env(MIN_ROUTING_LAYER) M2
    set ::env(MIN_CLK_ROUTING_LAYER) M4
    set ::env(MAX_ROUTING_LAYER) M7
    uplevel #0 [list source [file join $::top_flow_dir fastroute.tcl]]
  }
}
