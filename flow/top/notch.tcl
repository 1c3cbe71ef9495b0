# The exporter sits in the notch: no cell, wire or strap may enter it
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
lassign [dict get $outline notch] x0 y0 x1 y1
set gap [top_env TOP_NOTCH_GAP 0.5]
set above_pins [lindex [dict get $outline slices 0] 1]
set beside_pins [lindex [dict get $outline slices 4] 0]

# The blockage is flush with the inner edges except along the two stretches that hold the exporter's
# pins, where it stands back by TOP_NOTCH_GAP: a blockage that touches a pin takes its access away.
# Elsewhere a gap would let the global router count tracks outside the die.
set boxes [list \
  [list $x0 $above_pins $x1 $y1] \
  [list $beside_pins $y0 $x1 $above_pins] \
  [list [expr {$x0 + $gap}] [expr {$y0 + $gap}] $beside_pins $above_pins]]

foreach box $boxes {
  lassign [lmap value $box { dbu $value }] bx0 by0 bx1 by1
  odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
  }
}
