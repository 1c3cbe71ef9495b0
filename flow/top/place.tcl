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
# budgets (specification, TM stage). The global placer keeps its cells off the slices' halos, which
# cover the 12 um channels, so the stage's cells are seeded in the channel's rows in bit order from
# west to east, like the pins, and held there through global placement.
set stage_cells {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} continue
  if {[string match {u_hub.u_tm_stage.*} [string map {\\ {}} [$inst getName]]]} { lappend stage_cells $inst }
}
if {[llength $stage_cells] < 260} { error "place: only [llength $stage_cells] cells of the TM stage found" }

# Synthesis names only the stage's registers after it. Its gates are the logic in front of its
# registers and of tm_ready, back to the first register or port.
proc sequential {inst} { regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName] }
set named {}
foreach inst $stage_cells { dict set named $inst 1 }
set pending {}
foreach inst $stage_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
lappend pending [[$block findBTerm tm_ready] getNet]
set gates {}
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $named $driver] || [dict exists $gates $driver] || [sequential $driver]} continue
    if {[[$driver getMaster] isBlock]} continue
    dict set gates $driver 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
    }
  }
}
lappend stage_cells {*}[dict keys $gates]
puts "TM stage: [dict size $gates] gates in front of its registers and tm_ready"

proc bit_of {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {![llength $numbers]} { return 64 }
  return [lindex $numbers end]
}
set stage_cells [lsort -command {apply {{a b} { expr {[bit_of $a] - [bit_of $b]} }}} $stage_cells]

lassign [lindex [dict get $outline channels] 1] - cy0 - cy1
set bx0 [expr {round(3.0 * $dbu)}]
set bx1 [expr {$x1 - round(3.0 * $dbu)}]
set by0 [expr {round(($cy0 + 0.5) * $dbu)}]
set by1 [expr {round(($cy1 - 1.5) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $by0 && [$box yMax] <= $by1 && [$box xMin] <= $bx0 && [$box xMax] >= $bx1} {
    lappend rows $row
  }
}
if {[llength $rows] < 8} { error "place: only [llength $rows] rows span the channel between slices 0 and 1" }
set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rows]

# columns of one cell per row, filled south to north and then west to east
set site [[[lindex $rows 0] getSite] getWidth]
set columns [expr {int(ceil([llength $stage_cells] / double([llength $rows])))}]
set pitch [expr {($bx1 - $bx0) / $columns}]
set index 0
foreach inst $stage_cells {
  set column [expr {$index / [llength $rows]}]
  set row [lindex $rows [expr {$index % [llength $rows]}]]
  set x [expr {($bx0 + $column * $pitch) / $site * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr index
}
set ::stage_cells $stage_cells
set stage_members {}
foreach inst $stage_cells { dict set stage_members $inst 1 }
puts "TM stage: [llength $stage_cells] cells held in the channel between slices 0 and 1, $columns columns of [llength $rows] rows"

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
