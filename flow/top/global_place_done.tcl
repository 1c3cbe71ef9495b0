# The TM stage's cells, held in their channel during global placement, are free again for legalizing
# and repairs.
foreach inst $::stage_cells {
  $inst setPlacementStatus PLACED
}
puts "TM stage: [llength $::stage_cells] cells released"

# The macro placement leaves a soft blockage over each slice and its halo, which covers the 12 um
# channels. The legalizer holds those areas to a low density, so once the TM stage sat in the channel
# between slices 0 and 1 it moved clock and repair buffers up to 160 um away into other channels. The
# halos have served global placement and go now; the pin fields below the slices stay.
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slice_boxes [$inst getBBox] }
}
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach slice $slice_boxes {
    if {[$box xMin] < [$slice xMin] && [$box yMin] < [$slice yMin] && [$box xMax] > [$slice xMax] && [$box yMax] > [$slice yMax]} {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
puts "slice halos: $removed soft blockages removed"

source [file join [file dirname [info script]] scan_stitch.tcl]
