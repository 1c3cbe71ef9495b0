# The TM stage's cells, held in the TM box during global placement, are free again for legalizing and
# repairs.
foreach inst $::stage_cells {
  $inst setPlacementStatus PLACED
}
puts "TM stage: [llength $::stage_cells] cells released"

source [file join [file dirname [info script]] scan_stitch.tcl]
