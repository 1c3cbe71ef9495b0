# Each arm's merge bus as a chain of OR2 gates, one for each slice, so that a single 257-bit bus runs
# along the arm and each gate can stand in its slice's channel. Synthesis builds each bit as one OR4
# of the four slices, which would bring all four slices' outputs down the whole arm.
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set master_name [top_env TOP_MERGE_CELL OR2x6_ASAP7_75t_L]
set or2 [[ord::get_db] findMaster $master_name]
if {$or2 eq "NULL"} { error "merge: no cell $master_name" }

# slice instances by number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [top_env TOP_SLICE_MASTER pts_slice]} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slices $index $inst
  }
}

# The one load of a slice's merge output, which must be the arm's OR of that bit
proc merge_gate {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
  return [[lindex $loads 0] getInst]
}

set chains 0
set skipped {}
foreach arm {{3 2 1 0} {7 6 5 4}} {
  set far [dict get $slices [lindex $arm 0]]
  foreach iterm [$far getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match mg_valid $pin] && ![string match {mg_data*} $pin]} continue
    set nets [lmap index $arm { [[dict get $slices $index] findITerm $pin] getNet }]
    if {"NULL" in $nets} { error "merge: $pin of an arm's slice is unconnected" }
    set gate [merge_gate [lindex $nets 0]]
    set inputs [expr {$gate eq "" ? {} : [lsort [lmap input [$gate getITerms] { if {[$input isInputSignal]} { [$input getNet] getName } else { continue } }]]}]
    if {$gate eq "" || ![string match OR4* [[$gate getMaster] getName]] || $inputs ne [lsort [lmap net $nets { $net getName }]]} {
      lappend skipped "$pin of slice [lindex $arm 0]"
      continue
    }
    set output [[lindex [lmap out [$gate getITerms] { if {[$out isOutputSignal]} { set out } else { continue } }] 0] getNet]
    set bit [string map {[ _ ] ""} $pin]

    # far slice first; the last gate drives the gate's old output net
    odb::dbInst_destroy $gate
    set chain [lindex $nets 0]
    foreach index [lrange $arm 1 end] net [lrange $nets 1 end] {
      set cell [odb::dbInst_create $block $or2 "merge_${bit}_slice$index"]
      [$cell findITerm A] connect $chain
      [$cell findITerm B] connect $net
      if {$index == [lindex $arm end]} {
        set chain $output
      } else {
        set chain [odb::dbNet_create $block "merge_${bit}_chain$index"]
      }
      [$cell findITerm Y] connect $chain
    }
    incr chains
  }
}
puts "merge: $chains OR chains built from $master_name; left as synthesized: $skipped"

# A few bits, such as the valid bits that synthesis folds into the capture logic, may keep their own
# form. More than that means the netlist has changed shape and the spine plan no longer holds.
if {[llength $skipped] > 4} { error "merge: [llength $skipped] merge bits are no plain OR4" }
