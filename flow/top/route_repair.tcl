# Repairs on the routed design with extracted wires: slow edges on long nets that the spine kept from
# the placement repairs. The router's patches go with extraction, so the route is finished again
# before the database is written.
source [file join [file dirname [info script]] routed_session.tcl]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The trunks and the delay cells stay as built. The nets that the slices drive lose their mark, so
# that a slow edge out of a slice can get a buffer.
set matched [get_cells -quiet {clock_trunk_* ring_trunk_* clock_delay_* ring_delay_* clock_skew_gate*}]
set_dont_touch $matched
set_dont_touch [get_nets -of_objects [get_pins -of_objects $matched]]
set slice_outputs [get_pins -of_objects [get_cells -filter "ref_name == [expr {[info exists ::env(TOP_SLICE_MASTER)] ? $::env(TOP_SLICE_MASTER) : "pts_slice"}]"] \
  -filter "direction == output"]
unset_dont_touch [get_nets -of_objects $slice_outputs]

# Slow edges. Slice 7's merge outputs drive 116 um of strip to the merge gates at slice 6's stop from
# the slice's own output buffers, and reached them with edges of up to 0.41 ns against the library's
# 0.32; a few legs from channel 0 to the first stop of the strip, 240 um, came to 0.34. The repairs on
# the routes leave these alone, and sign-off reads edges some 30 ps slower than this step's estimate.
# A net whose edge comes within 70 ps of the limit gets a buffer: beside the pin when a slice drives
# it, else where its route turns towards its slowest load.
proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc over_slice {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x * 1000 > [$box xMin] && $x * 1000 < [$box xMax] && $y * 1000 > [$box yMin] && $y * 1000 < [$box yMax]} { return 1 }
  }
  return 0
}

# Two passes: a buffer where a route turns can leave the stretch before it slow too, and that stretch
# then gets a buffer halfway along.
for {set pass 1} {$pass <= 2} {incr pass} {
  layout_extract $rules
  set slow_nets {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_clock]} continue
    set slow [lmap load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load slew_max] > 250.0} { set load } else { continue }
    }]
    if {[llength $slow]} { lappend slow_nets [list $net $driver $slow] }
  }
  if {![llength $slow_nets]} break
  set left_strong 0
  # The incremental global route takes the layers and reserves of the first one: the long nets'
  # layers (layers.tcl) and the layers' reserves (fastroute.tcl).
  top_route_layers -reserves
  global_route -start_incremental
  foreach entry $slow_nets {
    lassign $entry net driver slow
    lassign [pin_center $driver] x y
    set from_slice [[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]
    if {!$from_slice} {
      lassign [pin_center [lindex $slow 0]] load_x load_y
      set place [list $x $load_y]
      if {abs($y - $load_y) < 10.0 || abs($x - $load_x) < 10.0} {
        set place [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]
      }
      # A place over a slice has no row, and the legalizer moved such a buffer up to 140 um into the
      # next channel, where it drove the slice's pin back across the slice (TR26: 1.1 ns edges). The
      # buffer then stands by the driver instead.
      if {[over_slice {*}$place]} { set place [list $x $y] }
      # Nor beside a driver that is already a strong buffer (routed_session.tcl).
      if {$place eq [list $x $y] && [top_strong_driver $driver]} {
        incr left_strong
        continue
      }
    }
    set held [top_release_net $net]
    if {$from_slice} {
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -location [list $x [expr {$y - 1.6}]] \
        -buffer_name slice_output_buffer -net_name slice_output_net
    } else {
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -location $place \
        -buffer_name slow_edge_buffer -net_name slow_edge_net
    }
    if {[llength $held]} { set_dont_touch $held }
  }
  detailed_placement
  top_route_layers
  global_route -end_incremental
  detailed_route -droute_end_iter 8 -verbose 0
  puts "route_repair: pass $pass, [expr {[llength $slow_nets] - $left_strong}] nets with slow edges buffered, $left_strong left to their strong drivers"
}

# A timing repair on the extracted routes was tried here: its three rounds were all undone
# for lack of gain and took a quarter of an hour, so it is left out.
set left [top_finish_route]
puts "route_repair: $left markers left"
if {$left > 0} { error "route_repair: $left router markers left" }
write_db $::env(TOP_ODB_OUT)

layout_extract $rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators
