# Damaged copies of the ECO's database, on which the ECO's own checks must fail: one clock cell
# moved by a site (clock), or one cell more than the limit moved by a site (disturbed)
source [file join [file dirname [info script]] clock_network.tcl]
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_cells [dict get [clock_network $::env(ECO_CLOCK_PORTS)] cells]

proc shift {inst} {
  global site
  lassign [$inst getLocation] x y
  set placement [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
  $inst setPlacementStatus $placement
}

switch $::env(ECO_DAMAGE) {
  clock {
    set inst [lindex [lsort [dict keys $clock_cells]] end]
    shift [dict get $clock_cells $inst]
    puts "damage: clock cell $inst moved by one site"
  }
  disturbed {
    set count [expr {$::env(ECO_LIMIT) + 1}]
    set moved 0
    foreach inst [$block getInsts] {
      if {$moved == $count} break
      if {[[$inst getMaster] getType] ne "CORE" || [dict exists $clock_cells [$inst getName]]} continue
      shift $inst
      incr moved
    }
    if {$moved < $count} { error "damage: only $moved cells to move" }
    puts "damage: $moved cells moved by one site"
  }
  default { error "damage: no damage $::env(ECO_DAMAGE)" }
}
write_db $::env(ECO_ODB_OUT)
