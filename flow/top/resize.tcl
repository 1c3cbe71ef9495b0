# Before the repairs: the hub fence comes off, then the scan enable tree, repeaters along the spine and
# upper layers for the long nets. The fence has done its work in global placement; left in place it would bar the repair
# buffers and the legalizer from the hub's rows, since a region is a fence both ways.
set here [file dirname [info script]]
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

source [file join $here scan_enable.tcl]
source [file join $here spine.tcl]

# The repeaters, merge gates and port buffers are legalized on their own, and the first two then
# fixed. Legalized together with the unplaced repair buffers and the hub's cells, repeaters were pulled
# off their channels by 160 um on average.
set placed [dict create {*}[concat {*}[lmap inst $::spine_placed { list $inst 1 }]]]
set others {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $placed $inst]} continue
  $inst setPlacementStatus FIRM
  lappend others $inst
}
detailed_placement
foreach inst $others { $inst setPlacementStatus PLACED }
foreach inst $::spine_placed {
  if {[regexp {^(spine_repeater|merge_)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

source [file join $here layers.tcl]
