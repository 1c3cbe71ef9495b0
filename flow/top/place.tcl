# The hub's logic stays in the elbow square. Without this fence the placer pulls it
# towards the far ports and slices, into the strip and the channels, and its paths double back. The
# merge gates, and the repeaters and port buffers that placement adds, are left free.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [dict get $outline hub] { expr {round($value * $dbu)} }] x0 y0 x1 y1

# TM stage: the TM stream's port stage stands in the channel between slices 0 and 1, the one channel
# that both the north pins of the base and the west pins of the ECO revision reach within their
# budgets (specification, Floorplan). Its cells are fenced there and kept out of the hub's fence.
set stage_pattern {u_hub.u_tm_stage.*}
set stage_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[string match $stage_pattern [string map {\\ {}} [$inst getName]]]} { lappend stage_cells $inst }
}
if {[llength $stage_cells] < 260} { error "place: only [llength $stage_cells] cells of the TM stage found" }
lassign [lmap value [lindex [dict get $outline channels] 1] { expr {round($value * $dbu)} }] cx0 cy0 cx1 cy1
set stage_region [odb::dbRegion_create $block tm_stage]
odb::dbBox_create $stage_region $cx0 $cy0 $cx1 $cy1
set stage_group [odb::dbGroup_create $stage_region tm_stage]
set stage_members {}
foreach inst $stage_cells {
  $stage_group addInst $inst
  dict set stage_members $inst 1
}
puts "TM stage fence: [llength $stage_cells] cells in ([lindex [dict get $outline channels] 1])"

set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region hub]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [string match merge_* [$inst getName]]} continue
  if {[dict exists $stage_members $inst]} continue
  $group addInst $inst
  incr members
}
if {$members == 0} { error "place: the hub has no logic" }
puts "hub fence: $members cells in ([dict get $outline hub])"

# Cell area counts for little at this level, so the repairs may spend it for time.
top_repair_settings

# Pin fields: the placer keeps cells out of the last rows below each slice's south edge, where its
# pins come down on M3 and M5 and the spine's wires turn into them. The blockages are soft, because
# taps stand in those rows and the legalizer refuses a fixed cell under a hard blockage.
set band [expr {round(1.35 * $dbu)}]
set fields 0
foreach index {0 1 2 3 4 5 6 7} {
  lassign [lmap value [dict get $outline slices $index] { expr {round($value * $dbu)} }] sx0 sy0 sx1 -
  [odb::dbBlockage_create $block $sx0 [expr {$sy0 - $band}] $sx1 $sy0] setSoft
  incr fields
}
puts "pin fields: $fields placement blockages of [expr {$band / double($dbu)}] um below the slices"
