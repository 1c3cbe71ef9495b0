# Buffer tree of scan_en in the hub. The enable reaches every scan flop and clock gate, some 4,000
# pins, and is held constant in both modes, so the repairs see no reason to buffer it. The hub's pins
# are grouped by place under leaf buffers, and the leaves under a second level, so that the port
# drives a dozen buffers and the slices' pins, whose long legs get spine repeaters.
set ::enable_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::enable_cell BUFx4f_ASAP7_75t_R

proc enable_level {pins size name} {
  set dbu $::enable_dbu
  set groups {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend groups "[expr {int($x / $size)}],[expr {int($y / $size)}]" [list $pin $x $y]
  }

  # A dense block of registers would put too many pins under one buffer, so a group is cut into
  # runs of at most 24 pins along x.
  set chunks {}
  dict for {key members} $groups {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first 24} {
      lappend chunks [lrange $members $first [expr {$first + 23}]]
    }
  }

  set buffers {}
  foreach members $chunks {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend buffers [insert_buffer -buffer_cell $::enable_cell -load_pins [lmap member $members { lindex $member 0 }] \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name ${name} -net_name ${name}_net]
  }
  return $buffers
}

set enable_net [get_nets -of_objects [get_ports scan_en]]
set hub_pins [get_pins -of_objects $enable_net -filter "direction == input"]
set hub_pins [lmap pin $hub_pins { if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue; set pin }]
if {![llength $hub_pins]} { error "scan_enable: scan_en reaches no pin in the hub" }

# leaves of about 30 pins, then a level of about a dozen
set leaves [enable_level $hub_pins 12.0 scan_enable_leaf]
set middle [enable_level [get_pins -of_objects $leaves -filter "direction == input"] 50.0 scan_enable_branch]
puts "scan_enable: [llength $hub_pins] hub pins under [llength $leaves] leaf and [llength $middle] branch buffers"
