# The lanes beside the slices of the vertical arm are for wiring only, so their rows go, with the
# taps and end caps on them. Repair buffers placed there drew their wires along the lane, which then
# overflowed on M3, M5 and M7.
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach index {0 1 2 3} {
  lassign [lmap value [dict get $outline slices $index] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  lappend lanes [list 0 $y0 $x0 $y1] [list $x1 $y0 [expr {round([lindex [dict get $outline corner] 0] * $dbu)}] $y1]
}

proc inside {box lanes} {
  lassign $box bx0 by0 bx1 by1
  foreach lane $lanes {
    lassign $lane x0 y0 x1 y1
    if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} { return 1 }
  }
  return 0
}

set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $lanes]} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $lanes]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
puts "lanes: $rows rows and $cells taps and end caps taken out beside the vertical arm's slices"
