# The last misses on the routed layout, as sign-off extracts it, after the useful-skew passes:
# - a net whose edge at a load is still over TOP_LAST_SLEW is routed again with twice the spacing on
#   M7, which keeps the tracks beside it free. Such nets run over a slice, where no buffer can stand,
#   and their edge is the wire's: in TR52 five merge-chain stretches reached 320 to 335 ps at
#   sign-off, on 146 um of M7 with their neighbours' coupling, while a buffer beside the driver
#   only rerouted them;
# - setup that is still short is mended by threshold swaps alone, which keep every cell's outline
#   and pins, so that no wire moves and the extraction stays the layout's.
source [file join [file dirname [info script]] routed_session.tcl]
set block [ord::get_db_block]

set work [file rootname $::env(TOP_ODB_OUT)]_last
top_extract_like_signoff $work/before $::env(TOP_SDC)
puts [format "route_last: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

proc slow_nets {limit} {
  set nets {}
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_clock]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend nets [list [get_full_name $net] [get_full_name $load] $slew]
        break
      }
    }
  }
  return $nets
}

set limit [top_env TOP_LAST_SLEW 300]
set slow [slow_nets $limit]
foreach entry $slow {
  lassign $entry net load slew
  puts [format "route_last: %s, %.1f ps at %s" $net $slew $load]
}

# Output ports still short: the setup repair's buffers on the path that only drive another buffer
# come out, and the path's stretches over the vertical arm are routed again with twice the spacing.
# TR56's tm_ready, -36.3 ps at sign-off, ran through three such buffers after the spine's last
# repeater (70 ps for 21 fF), and its stretches over the arm took 97 to 114 ps, against 65 to 68 ps in
# TR44; with twice the spacing from the first route they took 18 ps less (TR55).
# The scan outputs are left out: this session reads them some 60 ps under sign-off (TR56: scan_out
# bits 27, 28 and 30 at -62 to -65 ps here, met at sign-off) and tm_ready 28 ps under (-64.7 against
# -36.3 ps), and spacing all 16 stretches of their paths left router markers that two starts did
# not clear (TR60). The cause of the difference was not traced.
set unbuffered {}
set port_nets {}
set outputs [lmap port [all_outputs] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
foreach path [find_timing_paths -path_delay max -to $outputs -slack_max [top_env TOP_LAST_PORT_SLACK 0] \
    -group_path_count 20 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [get_full_name $net] in $vertical} { lappend port_nets [get_full_name $net] }
    if {![string match rebuffer* [get_full_name $cell]]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
      lappend unbuffered $cell
    }
  }
}
set unbuffered [lsort -unique $unbuffered]
set port_nets [lsort -unique $port_nets]
puts "route_last: [llength $unbuffered] repair buffers off the short output paths, [llength $port_nets] of their nets over the arm spaced"
foreach name $port_nets {
  if {[lsearch -index 0 $slow $name] < 0} { lappend slow [list $name {} 0.0] }
}
# The nets are routed again, up to TOP_LAST_ROUNDS (4) times: the stretches that a round spaces push
# their neighbours aside. Two of slice 7's inputs came out at 325 and 331 ps at sign-off after one
# round (TR63), and with two rounds (TR64) the second found one more net over the limit and left a
# third at 331 ps.
proc reroute_spaced {slow unbuffered round} {
  upvar #0 block block work work
  set rule [$block findNonDefaultRule spaced_bus]
  if {$rule eq "NULL"} {
    create_ndr -name spaced_bus -spacing [top_env TOP_SPACED_RULE {M7 *2}]
  }
  top_route_layers -reserves
  global_route -start_incremental
  if {[llength $unbuffered]} { remove_buffers $unbuffered }
  foreach entry $slow {
    set net [$block findNet [lindex $entry 0]]
    if {$net eq "NULL"} continue
    assign_ndr -ndr spaced_bus -net [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    # the global router takes up the nets whose connections changed
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        # spine repeaters and their nets keep their mark, which a connection change refuses
        set inst [$iterm getInst]
        set held_inst [$inst isDoNotTouch]
        set held_net [$net isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $held_inst
        $net setDoNotTouch $held_net
      }
    }
  }
  # markers that the spaced nets leave where M7 is full take one more start
  set left [top_route_changes]
  puts "route_last: round $round, [llength $slow] nets routed again with twice the spacing, [llength $unbuffered] buffers out, $left markers left"
  if {$left > 0} { error "route_last: $left router markers left" }
  top_extract_like_signoff $work/rerouted_$round
  foreach entry $slow {
    set net [get_nets -quiet [lindex $entry 0]]
    if {![llength $net]} continue
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    puts [format "route_last: %s, %.1f to %.1f ps" [lindex $entry 0] [lindex $entry 2] $worst]
  }
}
set round 0
while {([llength $slow] || [llength $unbuffered]) && $round < [top_env TOP_LAST_ROUNDS 4]} {
  reroute_spaced $slow $unbuffered [incr round]
  set unbuffered {}
  set slow [slow_nets $limit]
  foreach entry $slow {
    lassign $entry net load slew
    puts [format "route_last: %s, %.1f ps at %s" $net $slew $load]
  }
}

# Threshold swaps on the paths still short (vt_swap.tcl): each RVT cell on an endpoint's worst path,
# and the capturing register, takes its LVT twin while that endpoint gains. The clock trees, the spine
# and the merge chains keep their mark. The hold that the faster cells take is checked at the fast
# corner, and a swap that leaves a hold end under TOP_LAST_HOLD_MARGIN is taken back.
set margin [top_env TOP_LAST_SETUP_MARGIN 5]
set hold_before [sta::worst_slack -min]
set swapped [top_vt_swap [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] \
  [top_env TOP_LAST_HOLD_MARGIN 5] route_last]
puts [format "route_last: %d threshold swaps, setup %.1f ps, hold %.1f ps (%.1f before)" \
  $swapped [sta::worst_slack -max] [sta::worst_slack -min] $hold_before]
write_db $::env(TOP_ODB_OUT)
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
