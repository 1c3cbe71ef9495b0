# The hub's logic stays in the elbow square. Without this fence the placer pulls it
# towards the far ports and slices, into the strip and the channels, and its paths double back. The
# merge gates, and the repeaters and port buffers that placement adds, are left free.
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [dict get $outline hub] { expr {round($value * $dbu)} }] x0 y0 x1 y1

set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region hub]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [string match merge_* [$inst getName]]} continue
  $group addInst $inst
  incr members
}
if {$members == 0} { error "place: the hub has no logic" }
puts "hub fence: $members cells in ([dict get $outline hub])"

# Cell area counts for little at this level, so the repairs may spend it for time.
set_opt_config -area_per_period 20
