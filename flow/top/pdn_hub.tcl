# Channel mesh taken out of the hub, after pdngen
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [top_outline]
set cut_y [expr {round([lindex [dict get $outline channels] 0 1] * $dbu)}]
set arm_x [expr {round([lindex [dict get $outline corner] 0] * $dbu)}]

proc stack_layer {box} {
  if {![$box isVia]} { return [[$box getTechLayer] getName] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [[$via getBottomLayer] getName]
}

# The M5 pairs run from the die's south edge, but the hub has M7 straps of its own and needs none of
# them. Below the first channel each pair loses its strap, the M2 to M5 stacks under it and their
# fill, so the hub keeps TR13's grid and routing room. The horizontal arm's channels keep the M5
# straps that pdngen adds there itself.
set removed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    set bands {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box getDX] != round(0.12 * $dbu) || [$box yMin] >= $cut_y || [$box xMax] > $arm_x} continue
      lappend bands [list [$box xMin] [$box xMax]]
      if {[$box yMax] > $cut_y} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $cut_y [$box xMax] [$box yMax] STRIPE
      }
      odb::dbSBox_destroy $box
      incr removed
    }
    foreach box [$swire getWires] {
      if {[$box yMax] > $cut_y || [stack_layer $box] ni {M2 M3 M4 M5}} continue
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach band $bands {
        if {$center >= [lindex $band 0] && $center <= [lindex $band 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "hub: $removed shapes of the channel mesh taken out below the first channel"
