# Spine repeaters: every net that runs along an arm gets one repeater in each channel or strip stop
# that it passes, so that no stretch is longer than one slice pitch. Over the vertical arm the slices
# leave no room between channels, and the repairs alone string their buffers wherever rows happen
# to be free, doubling back between the channels and the strip.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [top_env TOP_SPINE_REPEATER BUFx12f_ASAP7_75t_L]
set reach [top_env TOP_SPINE_REACH 40]

# The flow sources this file inside a procedure, so the procedures below share these by name.
set ::spine_block $block
set ::spine_dbu $dbu
set ::spine_repeater $repeater
set ::spine_reach $reach
lassign [dict get $outline corner] corner_x corner_y
lassign [dict get $outline strip] - strip_bottom - strip_top

# stops: the middle of each channel below a slice of the vertical arm and of the rows above the last
# one, and the strip under the middle of each slice of the horizontal arm
set vertical_stops {}
set ::spine_boxes {}
# The vertical stops end 2 um short of the slices' east edge: repeaters in the 6 um lane beyond put
# their nets' M7 runs into the lane, whose few tracks then shorted (TR9, and the runs of the TM stage).
lassign [dict get $outline slices 0] - - arm_slice_x1 -
set stop_x1 [expr {$arm_slice_x1 - 2.0}]
foreach box [lrange [dict get $outline channels] 0 3] {
  lassign $box x0 y0 x1 y1
  set stop [expr {($y0 + $y1) / 2}]
  lappend vertical_stops $stop
  dict set ::spine_boxes $stop [list 3.0 [expr {$y0 + 1.5}] $stop_x1 [expr {$y1 - 1.5}]]
}
lassign [dict get $outline slices 3] - - - top_of_arm
set die_top [lindex [dict get $outline die_box] 3]
set stop [expr {($top_of_arm + $die_top) / 2}]
lappend vertical_stops $stop
dict set ::spine_boxes $stop [list 3.0 [expr {$top_of_arm + 1.5}] $stop_x1 [expr {$die_top - 1.5}]]
set horizontal_stops {}
set die_right [lindex [dict get $outline die_box] 2]
foreach index {4 5 6 7} {
  lassign [dict get $outline slices $index] x0 - x1 -
  set stop [expr {($x0 + $x1) / 2}]
  lappend horizontal_stops $stop
  dict set ::spine_boxes $stop [list [expr {max($x0 - 5.5, $corner_x + 2.0)}] [expr {$strip_bottom + 3.0}] \
    [expr {min($x1 + 5.5, $die_right - 2.0)}] [expr {$strip_top - 1.5}]]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spine_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spine_dbu}]
}

# A free place near {x y} in the box {x0 y0 x1 y1} of a stop, on the rows' site grid, so that the
# repeaters of one stop spread over its rows instead of piling on one point, and stand legal from the
# start. Places are 20 sites (1.08 um) apart; those that a tap covers are taken beforehand. Returns
# the place and the row's orientation.
proc stop_grid {box} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {0.864 + ceil(($x0 - 0.864) / 0.054 - 1e-6) * 0.054}]
  set y0 [expr {1.08 + ceil(($y0 - 1.08) / 0.27 - 1e-6) * 0.27}]
  list $x0 $y0 [expr {int(($x1 - $x0) / 1.08) - 1}] [expr {int(($y1 - $y0) / 0.27) - 1}]
}

proc free_place {stop x y box} {
  lassign [stop_grid $box] x0 y0 columns rows
  set column [expr {min(max(round(($x - $x0) / 1.08), 0), $columns)}]
  set row [expr {min(max(round(($y - $y0) / 0.27), 0), $rows)}]
  # nearest column first, and in it the nearest free row, so that a bus keeps its order across the stop
  for {set step 0} {$step <= 2 * $columns} {incr step} {
    set c [expr {$column + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$c < 0 || $c > $columns} continue
    for {set lift 0} {$lift <= 2 * $rows} {incr lift} {
      set r [expr {$row + ($lift % 2 ? ($lift + 1) / 2 : -$lift / 2)}]
      if {$r < 0 || $r > $rows || [info exists ::spine_used($stop,$c,$r)]} continue
      set ::spine_used($stop,$c,$r) 1
      set place_y [expr {$y0 + $r * 0.27}]
      set orient [expr {round(($place_y - 1.08) / 0.27) % 2 ? "MX" : "R0"}]
      return [list [expr {$x0 + $c * 1.08}] $place_y $orient]
    }
  }
  error "spine: no room left at stop $stop"
}

# places under taps and end caps are taken
proc take_tap_places {} {
  foreach inst [$::spine_block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set tap_x0 [expr {[$box xMin] / double($::spine_dbu)}]
    set tap_x1 [expr {[$box xMax] / double($::spine_dbu)}]
    set tap_y [expr {[$box yMin] / double($::spine_dbu)}]
    dict for {stop box} $::spine_boxes {
      lassign [stop_grid $box] x0 y0 columns rows
      set r [expr {round(($tap_y - $y0) / 0.27)}]
      if {$r < 0 || $r > $rows} continue
      for {set c [expr {int(floor(($tap_x0 - 0.972 - $x0) / 1.08))}]} {$x0 + $c * 1.08 < $tap_x1} {incr c} {
        if {$x0 + $c * 1.08 + 0.972 > $tap_x0} { set ::spine_used($stop,$c,$r) 1 }
      }
    }
  }
}

# driver place and loads {pin x y} of a net; loads are instance pins only
proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [top_sta_pin $iterm] $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver [center [$bterm getBBox]] }
  }
  list $driver $loads
}

# One leg of a chain along axis (0 x, 1 y) from the driver at `from`: a repeater at each stop between
# the driver and its farthest load, the farthest first, also at the first stop beside the driver and
# the last one before the farthest load, each driving the loads at or past its stop and
# the repeater after it. The repeaters line up with the driver, at `side` across the leg, within the
# bounds `across`, so that the leg runs straight. Returns their count.
proc chain_leg {axis stops across side loads from} {
  set repeater $::spine_repeater
  set reach $::spine_reach
  set added 0
  set coordinate [expr {$axis + 1}]
  foreach direction {1 -1} {
    set ahead [lmap load $loads { if {([lindex $load $coordinate] - $from) * $direction > $reach} { set load } else { continue } }]
    if {![llength $ahead]} continue
    set far [tcl::mathfunc::max {*}[lmap load $ahead { expr {[lindex $load $coordinate] * $direction} }]]
    set passed [lmap stop $stops {
      if {($stop - $from) * $direction > 2.0 && $far - $stop * $direction > 2.0} { expr {$stop * $direction} } else { continue }
    }]
    set next {}
    foreach signed [lsort -real -decreasing $passed] {
      set pins $next
      set rest {}
      foreach load $ahead {
        if {[lindex $load $coordinate] * $direction >= $signed - $reach / 2} {
          lappend pins [lindex $load 0]
        } else {
          lappend rest $load
        }
      }
      set ahead $rest
      if {![llength $pins]} continue
      lassign $across low high
      set side [expr {min(max($side, $low), $high)}]
      set stop [expr {$signed * $direction}]
      set location [expr {$axis == 1 ? [list $side $stop] : [list $stop $side]}]
      lassign [free_place $stop {*}$location [dict get $::spine_boxes $stop]] place_x place_y orient
      set buffer [insert_buffer -buffer_cell $repeater -load_pins $pins -location [list $place_x $place_y] \
        -buffer_name spine_repeater -net_name spine_net]
      set inst [sta::sta_to_db_inst $buffer]
      $inst setOrient $orient
      $inst setLocation [expr {round($place_x * $::spine_dbu)}] [expr {round($place_y * $::spine_dbu)}]
      lappend ::spine_repeaters $buffer
      set next [get_pins -of_objects $buffer -filter "direction == input"]
      incr added
    }
  }
  return $added
}

proc long_nets {} {
  lmap net [$::spine_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 2 * $::spine_reach * $::spine_dbu} continue
    if {[llength [get_pins -quiet -of_objects [top_sta_net $net] -filter "is_clock == 1"]]} continue
    set net
  }
}

set ::spine_repeaters {}
set ::spine_placed {}
array unset ::spine_used
take_tap_places

# Port buffers stand at their pins, so that the long way to or from a port is a spine net like any
# other.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [set net [$bterm getNet]] eq "NULL"} continue
  set side [expr {[$bterm getIoType] eq "OUTPUT" ? "isOutputSignal" : "isInputSignal"}]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  foreach iterm $iterms {
    if {![$iterm $side]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [center [$bterm getBBox]] x y
    lassign [dict get $outline die_box] - - die_x die_y
    set x [expr {min(max($x, 2.0), $die_x - 3.0)}]
    set y [expr {min(max($y, 2.0), $die_y - 2.0)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend ::spine_placed $inst
  }
}

# The merge gates of each slice stand at its stop, beside its merge pins: in the channel below it on
# the vertical arm, in the strip under it on the horizontal arm.
set merge_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^merge_.*_slice(\d+)$} [$inst getName] -> index]} continue
  set pin_net [[$inst findITerm B] getNet]
  set pin_x 0.0
  foreach iterm [$pin_net getITerms] {
    if {[$iterm isOutputSignal]} { lassign [center [$iterm getBBox]] pin_x pin_y }
  }
  if {$index < 4} {
    set stop [lindex $vertical_stops $index]
    set location [free_place $stop $pin_x $stop [dict get $::spine_boxes $stop]]
  } else {
    set stop [lindex $horizontal_stops [expr {$index - 4}]]
    set location [free_place $stop $pin_x [expr {$strip_top - 3.0}] [dict get $::spine_boxes $stop]]
  }
  $inst setOrient [lindex $location 2]
  $inst setLocation {*}[lmap value [lrange $location 0 1] { expr {round($value * $dbu)} }]
  $inst setPlacementStatus PLACED
  lappend merge_gates $inst
  lappend ::spine_placed $inst
}
# The vertical legs run straight under the slice pins that they feed: the same bit of every slice has
# its pin at the same x, so a steering bit's repeaters stand right below its pins and the M7 trunk
# needs no jog in the channels. Legs without slice pins run straight from their driver.
proc leg_side {driver_x loads} {
  set xs [lmap load $loads {
    set inst [[sta::sta_to_db_pin [lindex $load 0]] getInst]
    if {[[$inst getMaster] isBlock]} { lindex $load 1 } else { continue }
  }]
  if {![llength $xs]} { return $driver_x }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  expr {$high - $low < 2.0 ? ($low + $high) / 2 : $driver_x}
}

# up and down the vertical arm: from a driver below the arm to its loads in the arm, or from a driver
# in the arm to its loads above it in the arm and to all below it
set added 0
foreach net [long_nets] {
  lassign [net_ends $net] driver loads
  if {$driver eq ""} continue
  lassign $driver x y
  set along [lmap load $loads {
    lassign $load - load_x load_y
    if {$load_y > $corner_y && $load_x < $corner_x || $y > $corner_y && $load_y < $y} { set load } else { continue }
  }]
  incr added [chain_leg 1 $vertical_stops [list 3.0 [expr {$corner_x - 3.0}]] [leg_side $x $along] $along $y]
}

# along the strip, for the loads of the horizontal arm and the hub, from where each net is now driven
foreach net [long_nets] {
  lassign [net_ends $net] driver loads
  if {$driver eq ""} continue
  set along [lmap load $loads { if {[lindex $load 2] < $corner_y} { set load } else { continue } }]
  incr added [chain_leg 0 $horizontal_stops [list [expr {$strip_bottom + 3.0}] [expr {$strip_top - 3.0}]] \
    [lindex $driver 1] $along [lindex $driver 0]]
}
# The repairs leave the chains as they are built, with the stretches between repeaters, merge gates
# and slice pins: the long-wire repair would otherwise string small buffers between them. The last
# stretch of a chain, into the hub's own logic, stays free for the repairs to spread its loads.
proc chain_stretch {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(spine_repeater|merge_)} [$inst getName]] && ![[$inst getMaster] isBlock]} { return 0 }
  }
  return 1
}
set kept [concat $::spine_repeaters [lmap inst $merge_gates { top_sta_inst $inst }]]
if {[llength $kept]} { set_dont_touch $kept }
set drivers [concat [get_pins -of_objects $kept -filter "direction == output"] \
  [get_pins -quiet -hierarchical */mg_* -filter "direction == output"]]
foreach net [get_nets -of_objects $drivers] {
  if {[chain_stretch $net]} { set_dont_touch $net }
}

# So does the first stretch from a port buffer at the die's edge, where a repeater is all it drives.
foreach inst $::spine_placed {
  if {[regexp {^(spine_repeater|merge_)} [$inst getName]]} continue
  set net [get_nets -of_objects [get_pins -of_objects [top_sta_inst $inst] -filter "direction == output"]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] && [chain_stretch $net]} {
    set_dont_touch $net
  }
}
lappend ::spine_placed {*}$::spine_repeaters
puts "spine: $added repeaters ($repeater), [llength $merge_gates] merge gates at their stops"
