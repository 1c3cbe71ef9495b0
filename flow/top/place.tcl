# The hub's logic stays in the elbow square. Without this fence the placer pulls it
# towards the far ports and slices, into the strip and the channels, and its paths double back. The
# merge gates, and the repeaters and port buffers that placement adds, are left free.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [dict get $outline hub] { expr {round($value * $dbu)} }] x0 y0 x1 y1

# TM intake: in the base layout the TM pins are 600 um up the vertical arm, and the run ends at the
# hub's north-west corner. The TM stream's record registers, valid bits, ready flag and port reset
# synchronizer are seeded in a box there and held through global placement, so that the placer
# builds the rest of the hub around them (placed back in the hub's middle they missed by 21 ps).
set tm_patterns {
  {u_hub.u_intake.g_stream\[1\].*}
  {u_hub.u_intake.head_stream_valid\[1\]*}
  {u_hub.u_intake.spare_stream_valid\[1\]*}
  {u_hub.u_intake.ready_flag_tm*}
  {u_hub.u_tm_port_reset_sync.*}
}
set ::tm_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $tm_patterns {
    if {[string match $pattern $name]} {
      lappend ::tm_cells $inst
      break
    }
  }
}
if {[llength $::tm_cells] < 260} { error "place: only [llength $::tm_cells] TM intake cells found" }

lassign [lmap value $::env(TOP_TM_BOX) { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $by0 && [$box yMax] <= $by1 && [$box xMin] <= $bx0 && [$box xMax] >= $bx1} {
    lappend rows $row
  }
}
set rows [lsort -decreasing -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rows]
if {[llength $rows] == 0} { error "place: no row spans the TM box" }

# The cells fill the box's upper rows first, at a quarter of the row length.
set width 0
foreach inst $::tm_cells { incr width [[$inst getMaster] getWidth] }
set spread [expr {min(4.0, double([llength $rows]) * ($bx1 - $bx0) / $width)}]
if {$spread < 1.5} { error "place: the TM box is too small for [llength $::tm_cells] cells" }
set site [[[lindex $rows 0] getSite] getWidth]
set row_index 0
set x $bx0
foreach inst $::tm_cells {
  set cell_width [[$inst getMaster] getWidth]
  if {$x + $cell_width > $bx1} {
    incr row_index
    set x $bx0
  }
  if {$row_index >= [llength $rows]} { error "place: the TM box has too few rows" }
  set row [lindex $rows $row_index]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x / $site * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {round($x + $cell_width * $spread)}]
}
puts "TM intake: [llength $::tm_cells] cells held in ($::env(TOP_TM_BOX)) over [expr {$row_index + 1}] rows"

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
