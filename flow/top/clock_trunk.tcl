# Clock trunks: from each clock port a root buffer beside the pin drives the hub's own root, a trunk
# up the vertical arm with one stop in each channel, and a trunk along the strip with one stop under
# each slice of the horizontal arm. Each stop drives the next stop and a tap buffer under its slice's
# clock pin. The tree builder then builds the hub's trees alone, below the hub roots and the clock
# gates, and clock_match.tcl delays the taps and the hub's root so that every register sees one
# arrival.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]

# The flow sources this file inside a procedure, so the procedures below share these by name.
set ::outline [top_outline]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::trunk_cell [top_env TOP_TRUNK_CELL BUFx12f_ASAP7_75t_L]
set ::tap_cell [top_env TOP_TAP_CELL BUFx6f_ASAP7_75t_L]
set ::trunk_cells {}
set block $::block

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A buffer of the trunk at {x y} in microns, on the rows' site grid, driving the given pins
proc trunk_buffer {cell pins place name} {
  lassign $place x y
  set x [expr {0.864 + round(($x - 0.864) / 0.054) * 0.054}]
  set y [expr {1.08 + round(($y - 1.08) / 0.27) * 0.27}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  $inst setOrient [expr {round(($y - 1.08) / 0.27) % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $buffer
}

proc input_of {buffer} { get_pins -of_objects $buffer -filter "direction == input" }
proc output_net_of {buffer} { get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"] }

# A root buffer at the middle of a group of sinks. The registers without a clock gate hang on a root
# of their own beside the gates, so that the matching can delay them and each gate's registers apart.
proc sink_root {pins name} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_place [sta::sta_to_db_pin $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set root [trunk_buffer $::trunk_cell $pins $middle ${name}_root]
  set free_pins [lmap pin $pins {
    if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
    set pin
  }]
  if {[llength $free_pins]} {
    trunk_buffer $::trunk_cell $free_pins $middle ${name}_free
  }
  return $root
}

# Registers that hang on a channel stop of their own instead of the hub root; none while the TM stage
# stands in the hub.
set ::stage_pattern [top_env TOP_STAGE_ROOT_PATTERN {}]
lassign [dict get $::outline strip] - ::strip_bottom - ::strip_top
lassign [dict get $::outline corner] ::corner_x ::corner_y

# The trunk of one clock. Stops stand in the channels of the vertical arm and in the strip, at the x of
# their slice's clock pin, and are built from the far end of each arm back. Returns the net that the
# hub's own tree hangs on.
proc build_trunk {port_name prefix} {
  global outline trunk_cell tap_cell strip_bottom strip_top corner_x corner_y block

  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set slice_pins {}
  set hub_pins {}
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      regexp {(\d+)\D*$} [[$iterm getInst] getName] -> index
      dict set slice_pins $index $iterm
    } else {
      lappend hub_pins [top_sta_pin $iterm]
    }
  }
  if {[dict size $slice_pins] != 8} { error "clock_trunk: $port_name reaches [dict size $slice_pins] slices, not 8" }

  # The TM stage in the channel between slices 0 and 1 hangs on that channel's stop, the hub's other
  # sinks on the hub root.
  set stage_pins {}
  set pins {}
  foreach pin $hub_pins {
    if {$::stage_pattern ne "" && [string match $::stage_pattern [get_full_name [get_cells -of_objects $pin]]]} {
      lappend stage_pins $pin
    } else {
      lappend pins $pin
    }
  }
  set hub_root [sink_root $pins ${prefix}_hub]
  set stage_root {}
  if {[llength $stage_pins]} {
    set stage_root [sink_root $stage_pins ${prefix}_stage]
  }

  # taps under the clock pins, then the stops from the far end back, each driving its tap and the stop
  # beyond it
  set taps {}
  dict for {index iterm} $slice_pins {
    lassign [pin_place $iterm] x y
    dict set taps $index [trunk_buffer $tap_cell [list [top_sta_pin $iterm]] [list $x [expr {$y - 3.0}]] ${prefix}_tap_slice$index]
  }
  set next {}
  foreach index {3 2 1 0} {
    lassign [lindex [dict get $outline channels] $index] - y0 - y1
    lassign [pin_place [dict get $slice_pins $index]] x -
    set pins [concat [input_of [dict get $taps $index]] $next]
    if {$index == 1 && $stage_root ne ""} { lappend pins {*}[input_of $stage_root] }
    set stop [trunk_buffer $trunk_cell $pins [list $x [expr {($y0 + $y1) / 2}]] ${prefix}_stop_slice$index]
    set next [input_of $stop]
  }
  set vertical $next
  set next {}
  foreach index {7 6 5 4} {
    lassign [pin_place [dict get $slice_pins $index]] x -
    set pins [concat [input_of [dict get $taps $index]] $next]
    set stop [trunk_buffer $trunk_cell $pins [list $x [expr {($strip_bottom + $strip_top) / 2}]] ${prefix}_stop_slice$index]
    set next [input_of $stop]
  }
  set strip_entry [trunk_buffer $trunk_cell $next [list [expr {$corner_x - 8.0}] [expr {($strip_bottom + $strip_top) / 2}]] ${prefix}_strip_entry]

  # root beside the port
  lassign [pin_place $port] x y
  set root [trunk_buffer $trunk_cell [concat [input_of $hub_root] $vertical [input_of $strip_entry]] [list [expr {$x + 3.0}] $y] ${prefix}_root]
  # The repairs see the trunk's nets as long signal wires and buffer them (on the global routes they
  # put four buffers between two stops), so its cells and nets are kept as built.
  set cells [concat $root $strip_entry [lmap index {0 1 2 3 4 5 6 7} { dict get $taps $index }] \
    [get_cells ${prefix}_stop_slice*]]
  set_dont_touch $cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $root -filter "direction == input"]]
  set roots [list [output_net_of $hub_root]]
  if {$stage_root ne ""} { lappend roots [output_net_of $stage_root] }
  return $roots
}

# Each clock gate moves to the middle of its registers, and a gate of many registers takes the x5
# size, which drives its leaf buffers directly. Left where the placer put it, a gate drew a long wire
# ahead of its tree and saw the edge up to 230 ps before its registers, which its enable then missed.
set large_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  if {$count > 64} { $inst swapMaster $large_gate }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set hub_nets {}
foreach {port prefix} {clk clock_trunk ring_clk ring_trunk} {
  foreach net [build_trunk $port $prefix] { lappend hub_nets [get_full_name $net] }
  foreach free [get_cells -quiet [list ${prefix}_hub_free* ${prefix}_stage_free*]] {
    lappend hub_nets [get_full_name [output_net_of $free]]
  }
}

# The clock gates' outputs get trees of their own below the hub roots.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend hub_nets [$gated getName] }
}

# The trunk's cells and the gates go to legal sites alone, and the trunk's cells stay there.
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $::trunk_cells} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus FIRM
  lappend others $inst
}
detailed_placement
foreach inst $others { $inst setPlacementStatus PLACED }
foreach inst $::trunk_cells { $inst setPlacementStatus FIRM }

set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $hub_nets]]
puts "clock_trunk: [llength $::trunk_cells] trunk cells, trees on [llength $hub_nets] hub nets"

# Clock wires are estimated on M5, where the trees are routed, rather than by the platform's average.
set_wire_rc -clock -layer M5
