# Over the vertical arm only M7 is free, so a wire there cannot leave its track, and two spine nets that
# track assignment puts on one track stay shorted over a slice's whole height: the detailed router's
# passes mend a small window at a time and left such pairs through ten passes. The router's own
# finishing step mends them.
set left [finish_route -verbose]
puts "route_detail: $left markers left after finish_route"
if {$left > 0} { error "route_detail: $left router markers left" }
