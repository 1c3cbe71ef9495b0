# Rows cut round the macros, then tap cells

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo_x [expr {round($::env(SLICE_HALO_PIN_SIDE) * $dbu)}]

# way columns
# A column is keep-out from edge to edge, so the rows in the gap between its
# two macros go, which would otherwise form a slot reaching the die edge.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend columns [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {min([$box xMax] + $halo_x, [$core xMax])}]]
}
set serial 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set width [$site getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach column $columns {
    lassign $column left right
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$high <= $left || $low >= $right} {
        lappend kept $piece
        continue
      }
      if {$low < $left} {
        lappend kept [list $low [expr {$low + (($left - $low) / $width) * $width}]]
      }
      if {$high > $right} {
        lappend kept [list [expr {$low + (($right - $low + $width - 1) / $width) * $width}] $high]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece low high
    set sites [expr {($high - $low) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block COLUMN_CUT_[incr serial] $site $low $y $orient HORIZONTAL $sites $width
    }
  }
}

# The cut rows round the other sides are the macros' keep-out, the wider one
# in x where the pins face the logic.
set tap_master TAPCELL_ASAP7_75t_L
tapcell \
  -distance 20 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(SLICE_HALO_PIN_SIDE) \
  -halo_width_y $::env(SLICE_HALO)
