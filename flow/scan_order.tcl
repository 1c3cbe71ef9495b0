# Scan chains put in order of clock arrival on the built tree

# The chains were stitched by location after global placement, before there
# was a tree, so they cross from one clock gate's branch to another at
# random, and each link into a later-clocked branch needs hold delay in the
# shift mode. Each chain keeps its flops but is walked from the latest clock
# arrival to the earliest, gate branch by gate branch, so that a link runs
# into an earlier or equal clock. Among groups within SCAN_ORDER_TOLERANCE of
# the latest one left, the nearest is taken, which bounds a link into a later
# group by that tolerance.
source [file join [file dirname [info script]] scan_link.tcl]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tolerance $::env(SCAN_ORDER_TOLERANCE)
# Registers that a later step clocks later still go to the front of their
# chain, ahead of every other group.
set ::scan_order_first [expr {[info exists ::env(SCAN_ORDER_FIRST)] ? $::env(SCAN_ORDER_FIRST) : {}}]
set chain_file $::env(REPORTS_DIR)/scan_chains.txt

set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+) (\S+)$} $line -> index clock count parity]} {
    dict set chains $index [dict create clock $clock parity $parity flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_order.tcl: $name of chain $index is not in the design"
    }
    dict with chains $index {lappend flops $inst}
  } else {
    error "scan_order.tcl: unparsed line in $chain_file: $line"
  }
}
close $stream

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_order_later {inst} {
  foreach pattern $::scan_order_first {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc first_stage {inst} {
  string match {*stage_first*} [$inst getName]
}

# The clock gate above a leaf net, through the tree's buffers, or the root
proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Next group: among those whose arrival lies within the tolerance of the
# latest left, the one with a member nearest to here
proc next_group {groups arrivals here tolerance} {
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set best ""
  set best_distance 0
  dict for {group arrival} $arrivals {
    if {$arrival < $latest - $tolerance} continue
    foreach inst [dict get $groups $group] {
      set gap [distance $here [location $inst]]
      if {$best eq "" || $gap < $best_distance} {
        set best $group
        set best_distance $gap
      }
    }
  }
  return $best
}

# The leaves of one gate branch from the latest arrival to the earliest,
# each walked by nearest neighbour, starting from here
proc walk_branch {nets leaves leaf_arrivals here tolerance} {
  set arrivals [dict filter $leaf_arrivals script {leaf value} {expr {$leaf in $nets}}]
  set members [dict filter $leaves script {leaf value} {expr {$leaf in $nets}}]
  set order {}
  while {[dict size $arrivals]} {
    set leaf [next_group $members $arrivals $here $tolerance]
    dict unset arrivals $leaf
    set left [dict get $leaves $leaf]
    while {[llength $left]} {
      set nearest 0
      set nearest_distance -1
      for {set position 0} {$position < [llength $left]} {incr position} {
        set gap [distance $here [location [lindex $left $position]]]
        if {$nearest_distance < 0 || $gap < $nearest_distance} {
          set nearest $position
          set nearest_distance $gap
        }
      }
      set inst [lindex $left $nearest]
      lappend order $inst
      set here [location $inst]
      set left [lreplace $left $nearest $nearest]
    }
  }
  list $order $here
}

# Order of one chain from the position of its scan input: clock gate
# branches from the latest mean arrival to the earliest, and within a branch
# its leaves likewise, so that most links stay under one gate, where the
# clock paths share all but their last buffers. The last branch is walked
# back from the scan output, so that the chain ends near its port.
proc arrival_order {flops start end tolerance} {
  set arrival {}
  set branches {}
  set leaves {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[scan_order_later $inst]} {
      set value [expr {$value + 1e4}]
    }
    dict set arrival $inst $value
    dict lappend branches [clock_branch $net] [$net getName]
    dict lappend leaves [$net getName] $inst
  }
  set leaf_arrivals {}
  dict for {leaf members} $leaves {
    dict set leaf_arrivals $leaf [mean [lmap inst $members {dict get $arrival $inst}]]
  }
  set branch_members {}
  set branch_arrivals {}
  dict for {branch nets} $branches {
    set nets [lsort -unique $nets]
    dict set branches $branch $nets
    set members [concat {*}[lmap net $nets {dict get $leaves $net}]]
    dict set branch_members $branch $members
    dict set branch_arrivals $branch [mean [lmap inst $members {dict get $arrival $inst}]]
  }

  set order {}
  set here $start
  while {[dict size $branch_arrivals]} {
    set branch [next_group $branch_members $branch_arrivals $here $tolerance]
    dict unset branch_arrivals $branch
    set nets [dict get $branches $branch]
    if {[dict size $branch_arrivals]} {
      lassign [walk_branch $nets $leaves $leaf_arrivals $here $tolerance] part here
      lappend order {*}$part
    } else {
      set earliest_first [dict map {leaf value} $leaf_arrivals {expr {-$value}}]
      lassign [walk_branch $nets $leaves $earliest_first $end $tolerance] part
      lappend order {*}[lreverse $part]
    }
  }
  return $order
}

proc wire_length {port order} {
  set total 0
  set here [port_location $port]
  foreach inst $order {
    set next [location $inst]
    incr total [distance $here $next]
    set here $next
  }
  return $total
}

proc port_location {port} {
  set box [$port getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# rewiring
set stream [open $chain_file w]
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set order [arrival_order $flops [port_location $scan_in] [port_location $scan_out] $tolerance]
  # The chain starts on a register of the ordinary clock: its scan input is a
  # port, and sign-off holds every register on a port path within 5% of the
  # period of the mean arrival. With the later-clocked registers first, the
  # chains' first flops were clocked 58 to 107 ps after that mean (TR49,
  # TR51). The ordinary register of latest arrival goes ahead of them, and
  # the one link from it into the later group gets its hold delay.
  set head ""
  for {set position 0} {$position < [llength $order]} {incr position} {
    if {![scan_order_later [lindex $order $position]]} {
      set head $position
      break
    }
  }
  if {$head eq ""} {
    error "scan_order.tcl: chain $index has no register of the ordinary clock to start on"
  }
  if {$head > 0} {
    set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  }
  if {[first_stage [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  if {[first_stage [lindex $order end]]} {
    error "scan_order.tcl: chain $index ends on [[lindex $order end] getName]"
  }
  set before [wire_length $scan_in $flops]
  set after [wire_length $scan_in $order]

  set previous [scan_link $block [$scan_in getNet] $order]

  # the scan output's gate follows the last flop
  set gate [$block findInst "scan_out_gate_$index"]
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  foreach name [list scan_out_gate_$index scan_out_buffer_$index] {
    set cell [$block findInst $name]
    $cell setLocation {*}[[lindex $order end] getLocation]
    $cell setPlacementStatus PLACED
  }

  puts [format "scan_order: chain %d, %d flops, link wire %.0f um by location, %.0f um by arrival" \
    $index [llength $order] [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  puts $stream "chain $index [dict get $chain clock] [llength $order] [dict get $chain parity]"
  foreach inst $order {
    puts $stream "  [$inst getName]"
  }
}
close $stream
