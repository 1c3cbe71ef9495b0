# Instances and clock network of one database, as tab-separated lines for eco/compare_layouts.py
source [file join [file dirname [info script]] clock_network.tcl]
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(ECO_DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

# every instance, with whether it has signal pins (fill, decap and taps have none)
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind physical
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set kind logic
      break
    }
  }
  if {[$master isBlock]} { set kind block }
  lassign [$inst getLocation] x y
  puts $out [join [list instance [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] $kind] \t]
  incr instances
}

# clock cells with their places and pins, each clock net with its driver and loads, the clock ports' shapes
set network [clock_network $::env(ECO_CLOCK_PORTS)]
dict for {name inst} [dict get $network cells] {
  lassign [$inst getLocation] x y
  puts $out [join [list clock_cell $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
  foreach iterm [$inst getITerms] {
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    puts $out [join [list clock_pin $name/[[$iterm getMTerm] getName] $net] \t]
  }
}
dict for {name entry} [dict get $network nets] {
  lassign $entry driver loads
  puts $out [join [list clock_net $name $driver {*}$loads] \t]
}
foreach name $::env(ECO_CLOCK_PORTS) {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list clock_port $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
close $out
puts "dump: $instances instances, [dict size [dict get $network cells]] clock cells, [dict size [dict get $network nets]] clock nets"
