# Hold slack of every register and macro input as the flow's repairs read it and as sign-off reads it
#
# HOLD_DB: final database; HOLD_LIBS: fast Liberty; HOLD_SDC; HOLD_SPEF: sign-off's fast-corner
# parasitics; HOLD_OUT: a table of pin, placement estimate, global-route estimate and sign-off slack (ps).

read_db $::env(HOLD_DB)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

proc endpoint_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */*] {
    if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {([regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $name in {D SI}) || [string match fakeram* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slacks {pins} {
  lmap pin $pins {
    set slack [get_property $pin slack_min]
    expr {$slack eq "" ? "" : [format %.2f $slack]}
  }
}

set pins [endpoint_pins]
if {![llength $pins]} {
  error "hold_margin: no endpoints"
}

# the placement estimate, as at the tree's repair
estimate_parasitics -placement
set placement [slacks $pins]

# the global routes, as at the repair after global routing
global_route
estimate_parasitics -global_routing
set routes [slacks $pins]

# sign-off's extraction
read_spef $::env(HOLD_SPEF)
set extracted [slacks $pins]

set stream [open $::env(HOLD_OUT) w]
puts $stream "pin\tplacement\tglobal_route\tsignoff"
foreach pin $pins first $placement second $routes third $extracted {
  puts $stream "[get_full_name $pin]\t$first\t$second\t$third"
}
close $stream
puts "hold_margin: [llength $pins] endpoints written to $::env(HOLD_OUT)"
