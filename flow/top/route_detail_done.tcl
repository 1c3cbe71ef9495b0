# Over the vertical arm only M7 is free, so a wire there cannot leave its track, and two spine nets that
# track assignment puts on one track stay shorted over a slice's whole height: the detailed router's
# passes mend a small window at a time and left such pairs through ten passes. The router's own
# finishing step mends them.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
set left [top_finish_route]
puts "route_detail: $left markers left after the finishing pass"

# A few hundred markers can be left where the first start crowded a region; one more start of the
# detailed router from the routed layout, and its finishing pass, clear them.
if {$left > 0 && $left < 5000} {
  detailed_route -droute_end_iter 16 -verbose 1
  set left [top_finish_route]
  puts "route_detail: $left markers left after a second start"
}

# The database with markers is kept for a repair on the routed layout.
if {$left > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_markers.odb
  error "route_detail: $left router markers left"
}
