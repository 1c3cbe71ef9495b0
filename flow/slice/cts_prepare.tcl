# Clock gates among their registers, SRAM clock pins off the tree builder's sinks

# The tree builder would put the five SRAMs on a macro tree of their own,
# clocked well ahead of the registers, so their clock pins are taken off here
# and hung on the register tree in cts_repair.tcl.
set block [ord::get_db_block]

# A clock gate with a deep subtree gets an early clock, which its enable
# then misses (mg_grant into the merge gate). Each gate moves to the middle
# of its registers, since the placer does not pull it there, and a gate of
# many registers takes the x5 size, which drives its leaf buffers directly.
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
  if {$count > 64} {
    $inst swapMaster $large_gate
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

set ::slice_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "cts_prepare.tcl: [$inst getName] has no clock"
  }
  lappend ::slice_macro_clocks [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}
puts "cts_prepare: [expr {[llength $::slice_macro_clocks] / 2}] macro clock pins taken off the tree"

# Clock wires are estimated on M5, where the tree is routed, rather than with
# the platform's average of all layers.
set_wire_rc -clock -layer M5
