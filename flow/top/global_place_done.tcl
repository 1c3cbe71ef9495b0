# The TM intake's cells, held during global placement, are free again for legalizing and repairs.
foreach inst $::tm_cells {
  $inst setPlacementStatus PLACED
}
puts "TM intake: [llength $::tm_cells] cells released"

source [file join [file dirname [info script]] scan_stitch.tcl]
