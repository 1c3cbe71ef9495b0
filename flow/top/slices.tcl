# Slices 0 to 3 up the vertical arm, 4 to 7 along the horizontal arm, all R0 so that their pins face south
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set block [ord::get_db_block]
set master_name [top_env TOP_SLICE_MASTER pts_slice]
set placed 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master_name} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index] || ![dict exists $outline slices $index]} {
    error "slices: cannot tell the slice number of [$inst getName]"
  }
  lassign [dict get $outline slices $index] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 8} { error "slices: found $placed instances of $master_name, expected 8" }

