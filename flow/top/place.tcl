# The hub's logic stays in the elbow square. Without this fence the placer pulls it
# towards the far ports and slices, into the strip and the channels, and its paths double back. The
# merge gates, and the repeaters and port buffers that placement adds, are left free.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [dict get $outline hub] { expr {round($value * $dbu)} }] x0 y0 x1 y1

# TM stage: the TM stream's port stage stands at the hub's north-west corner, where the TM bus comes
# down the vertical arm. The stage was first placed in the channel between slices 0 and 1, where the
# detailed route did not close (runs TR14 to TR19). Its registers and the gates in front of and
# behind them are seeded in the TM box in bit order, like the pins, and held through global
# placement, so that the placer builds the rest of the hub around them.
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
# Gates fed by the stage alone, such as the slot select in front of the hub, stay with it, so that one
# wire a bit leaves the channel for the hub.
set forward 1
while {$forward} {
  set forward 0
  foreach inst [concat $stage_cells [dict keys $gates]] { dict set named $inst 1 }
  foreach inst [dict keys $named] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if {[dict exists $named $gate] || [sequential $gate] || [[$gate getMaster] isBlock]} continue
        set inside 1
        foreach input [$gate getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set from 0
          foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [dict exists $named [$driver getInst]]} { set from 1 }
          }
          if {!$from} { set inside 0 }
        }
        if {$inside} {
          dict set gates $gate 1
          dict set named $gate 1
          set forward 1
        }
      }
    }
  }
}
lappend stage_cells {*}[dict keys $gates]
puts "TM stage: [dict size $gates] gates in front of and behind its registers"

# The bit of a register is the last index in its name. A gate takes the middle bit of the registers
# on its nets, since synthesis names gates by number only.
proc name_bit {inst} {
  set indices [regexp -all -inline {\[(\d+)\]} [string map {\\ {}} [$inst getName]]]
  if {![llength $indices]} { return "" }
  return [lindex $indices end]
}
proc bit_of {inst} {
  set bit [name_bit $inst]
  if {$bit ne ""} { return $bit }
  set bits {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set other_bit [name_bit [$other getInst]]
      if {$other_bit ne ""} { lappend bits $other_bit }
    }
  }
  if {![llength $bits]} { return 64 }
  return [lindex [lsort -integer $bits] [expr {[llength $bits] / 2}]]
}

# Seeds cells in bit order in the rows of a box {x0 y0 x1 y1} (microns), in bands of one cell per
# row filled south to north and then west to east. Each cell of a band stands a little east of the one
# below it, so that no column of pins forms for the router to reach. The cells are held (FIRM) until
# global placement is done. Returns the number of bands.
proc seed_cells {cells box what} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $by0 && [$row_box yMax] <= $by1 && [$row_box xMin] <= $bx0 && [$row_box xMax] >= $bx1} {
      lappend rows $row
    }
  }
  if {[llength $rows] < 8} { error "place: only [llength $rows] rows span the box of the $what" }
  set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rows]
  set cells [lsort -command {apply {{a b} { expr {[bit_of $a] - [bit_of $b]} }}} $cells]
  set site [[[lindex $rows 0] getSite] getWidth]
  set count [llength $rows]
  set columns [expr {int(ceil([llength $cells] / double($count)))}]
  set pitch [expr {($bx1 - $bx0) / $columns}]
  set index 0
  foreach inst $cells {
    set column [expr {$index / $count}]
    set row_index [expr {$index % $count}]
    set row [lindex $rows $row_index]
    set x [expr {($bx0 + $column * $pitch + $row_index * $pitch / $count) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "$what: [llength $cells] cells held in ($box), $columns bands of $count rows"
}

seed_cells $stage_cells $::env(TOP_TM_BOX) "TM stage"
set ::stage_cells $stage_cells
set stage_members {}
foreach inst $stage_cells { dict set stage_members $inst 1 }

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
