# Join-table columns on the west and east edges, the output buffer at the north

# The fakeram pins all lie on the macro's west edge. Way 0 stands on the west
# edge mirrored (MY) so that its pins face east, and way 1 on the east edge
# unmirrored so that its pins face west. Macros are never turned by 90
# degrees. Each column holds the way's entry macro at the south edge and its
# TM field macro at the north edge; the rows between them are cut with the
# taps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc way_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {way[_\[]*([0-9]+)} $name -> way]} {
    error "macros.tcl: no way index in [$inst getName]"
  }
  return $way
}

# place_macro moves each macro by the least amount that puts its pins on the
# routing tracks; without that the router finds no access to them.
proc place_at {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient
  $inst setPlacementStatus LOCKED
}

set columns {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    fakeram_256x128 { dict set columns [way_of $inst] entry $inst }
    fakeram_256x64 { dict set columns [way_of $inst] fields $inst }
    fakeram7_64x256 { lappend buffers $inst }
    default {
      if {[[$inst getMaster] isBlock]} {
        error "macros.tcl: no place for $master"
      }
    }
  }
}
if {[dict size $columns] < 1 || [dict size $columns] > 2 || [llength $buffers] != 1} {
  error "macros.tcl: expected one or two ways and one output buffer, found [dict size $columns] ways and [llength $buffers] buffers"
}

# way columns
dict for {way parts} $columns {
  set entry [dict get $parts entry]
  set fields [dict get $parts fields]
  set width [[$entry getMaster] getWidth]
  if {$way == 0} {
    set x [$core xMin]
    set orient MY
  } else {
    set x [expr {[$core xMax] - $width}]
    set orient R0
  }
  place_at $entry $x [$core yMin] $orient
  place_at $fields $x [expr {[$core yMax] - [[$fields getMaster] getHeight]}] $orient
}

# The output buffer sits centred at the north edge with its pins facing west,
# towards the merge registers' side of the core.
set buffer [lindex $buffers 0]
set width [[$buffer getMaster] getWidth]
set height [[$buffer getMaster] getHeight]
set x [expr {([$core xMin] + [$core xMax] - $width) / 2}]
set x [expr {$x - $x % [[[lindex [$block getRows] 0] getSite] getWidth]}]
place_at $buffer $x [expr {[$core yMax] - $height}] R0

# The output buffer's pins face the narrow channel between it and way 0's TM
# macro, whose pins face the same channel, and global routing overflowed
# there. A soft blockage keeps the global placement out of the channel, and
# the legalizer may still put buffers there.
set buffer_box [$buffer getBBox]
set fields_box [[dict get $columns 0 fields] getBBox]
set halo_x [expr {round($::env(SLICE_HALO_PIN_SIDE) * $dbu)}]
set halo_y [expr {round($::env(SLICE_HALO) * $dbu)}]
set channel [odb::dbBlockage_create $block [expr {[$fields_box xMax] + $halo_x}] [expr {[$buffer_box yMin] - $halo_y}] \
  [expr {[$buffer_box xMin] - $halo_x}] [$core yMax]]
$channel setSoft
