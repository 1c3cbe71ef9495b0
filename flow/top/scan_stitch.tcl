# The hub's scan chains, stitched by location after global placement

# Each chain holds the hub flops of one clock domain. SCAN_CHAIN_CLOCKS names
# the clock port of each chain in the order of the scan_in bits; the bits
# after them belong to the slices, whose chains the netlist already wires to
# their ports. SDFH has QN only, so each flop inverts the chain's data and
# the chain's parity is its length.
source [file join [file dirname [info script]] .. scan_link.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set longest_chain $::env(SCAN_CHAIN_MAX_FLOPS)

set scan_in_ports {}
set scan_out_ports {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan port of bit $index"
  }
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  } elseif {[llength [[$scan_in getNet] getITerms]]} {
    error "scan_stitch: scan_in\[$index\] already feeds a chain"
  }
  lappend scan_in_ports $scan_in
  lappend scan_out_ports $scan_out
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni $chain_clocks} {
    error "scan_stitch: [$inst getName] is clocked from '$source', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}

# Order within a strip of the core: north along its west half and back south
# along its east half, rows taken in turn from each side, so that a chain
# starts and ends near the pins on the south edge.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {flops band north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$north ? $row : -$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc strip_order {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [snake [lrange $by_x 0 [expr {$half - 1}]] $band 1] [snake [lrange $by_x $half end] $band 0]
}

# chain membership: each domain's flops cut into strips of equal count, west
# to east
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indices {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    if {[lindex $chain_clocks $index] eq $clock} {
      lappend indices $index
    }
  }
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  set count [llength $indices]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    dict set chains [lindex $indices $part] [strip_order [lrange $flops $first $last] $band]
  }
}

# A synchronizer's first stage must not drive the scan output port, so a
# chain that would end on one ends on the flop before it instead.
proc first_stage {inst} {
  string match {*stage_first*} [$inst getName]
}

# The scan outputs leave synthesis tied low on one shared net, so each gets a
# net of its own, driven through an AND with scan_en and a buffer from the
# last flop of its chain. The AND keeps the outputs low in the functional
# mode, as the RTL ties them, which the slices' chains do as well.
set tied_nets {}
foreach port $scan_out_ports {
  set net [$port getNet]
  $port disconnect
  if {$net ni $tied_nets} {
    lappend tied_nets $net
  }
}
# A tie net that also feeds other pins stays, under a name that is no port's.
foreach net $tied_nets {
  if {[llength [$net getBTerms]]} continue
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[llength [$net getITerms]] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  } else {
    $net rename tie_low_[$net getId]
  }
}
foreach port $scan_out_ports {
  $port connect [odb::dbNet_create $block [$port getName]]
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set order [dict get $chains $index]
  if {[llength $order] > $longest_chain} {
    error "scan_stitch: chain $index has [llength $order] flops, more than $longest_chain"
  }
  if {[first_stage [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  if {[first_stage [lindex $order end]]} {
    error "scan_stitch: chain $index ends on [[lindex $order end] getName]"
  }

  set previous [scan_link $block [[lindex $scan_in_ports $index] getNet] $order]

  set out_net [$block findNet "scan_out\[$index\]"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  foreach cell [list $gate $buffer] {
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    $cell setLocation {*}[[lindex $order end] getLocation]
    $cell setPlacementStatus PLACED
  }

  set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
  puts "scan_stitch: chain $index on [lindex $chain_clocks $index], [llength $order] flops, $parity"
  puts $report "chain $index [lindex $chain_clocks $index] [llength $order] $parity"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# Every scan flop must sit in a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched [tcl::mathop::+ {*}[lmap {index order} $chains {llength $order}]]
if {$stitched != $scan_flops} {
  error "scan_stitch: $stitched of $scan_flops scan flops in the chains"
}
