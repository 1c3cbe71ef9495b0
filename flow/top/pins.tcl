# Top-level pins by interface: ingress, ring and test on the west edge beside the hub, egress on the
# south edge beside the hub, TM at the north end of the vertical arm, and the exporter at the notch's
# inner corner
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
lassign [dict get $outline corner] corner_x corner_y
lassign [dict get $outline die_box] - - die_width die_height
set channel_top [lindex [dict get $outline slices 0] 1]
set channel_right [lindex [dict get $outline slices 4] 0]

# Track offset and pitch of each pin layer, from the platform's tracks
set ::pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}

# Bits in bus order, one name per bit
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] { get_name $port }]
    if {![llength $found]} { error "pins: no port matches $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spreads ports evenly over one stretch of an edge, alternating between two layers. The pin's outer
# end lies on the die edge and it reaches 0.4 um inward.
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set length 0.4
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $::pin_tracks $layer] offset pitch
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set width [expr {$pitch / 2}]
    lassign $edge side position
    switch $side {
      west  { set location [list [expr {$position + $length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {$position - $length / 2}] $along]; set size [list $length $width] }
      south { set location [list $along [expr {$position + $length / 2}]]; set size [list $width $length] }
      north { set location [list $along [expr {$position - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# west edge beside the hub, south to north
spread_pins [port_bits {scan_in[*] scan_out[*]}] {west 0} 4 50 {M4 M6}
spread_pins [port_bits {ring_clk ring_rst_n ring_in_* ring_out_*}] {west 0} 54 84 {M4 M6}
spread_pins [port_bits {clk rst_n test_mode scan_en}] {west 0} 86 92 {M4 M6}
spread_pins [port_bits {ig_valid ig_data[*] ig_ready}] {west 0} 96 [expr {$corner_y - 4}] {M4 M6}

# south edge beside the hub
spread_pins [port_bits {eg_valid eg_data[*] eg_ready}] {south 0} 4 [expr {$corner_x - 4}] {M5 M7}

# north end of the vertical arm
spread_pins [port_bits {tm_valid tm_data[*] tm_ready}] [list north $die_height] 4 [expr {$corner_x - 4}] {M5 M7}

# The exporter's pins fill the mouths of the two channels that meet at the inner corner, half on
# each notch edge, so that they stay within 12 um of the corner and off the slices.
set out_data [port_bits {out_data[*]}]
set out_low [concat out_valid [lrange $out_data 0 127]]
set out_high [concat [lrange $out_data 128 end] out_ready]
spread_pins $out_low [list east $corner_x] [expr {$corner_y + 0.5}] [expr {$channel_top - 0.5}] {M4 M6}
spread_pins $out_high [list north $corner_y] [expr {$corner_x + 0.5}] [expr {$channel_right - 0.5}] {M5 M7}
