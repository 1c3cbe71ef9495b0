# Clock network of the loaded database, traced from the clock ports
#
# Every cell that a clock passes through (trunk and tree buffers, delay cells, clock gates) is a clock
# cell, and a register's clock pin or a slice's pin is a sink. The Liberty of the cells must be loaded.

proc clock_sink_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return 1 }
  set pin [lindex [get_lib_pins -quiet "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
  if {$pin eq ""} { error "clock network: no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]" }
  return [get_property $pin is_register_clock]
}

# Returns a dict with the clock cells (instances), the clock nets and, for each net, its driver and
# the pins that it feeds.
proc clock_network {ports} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set queue {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock network: no port $name" }
    lappend queue [$bterm getNet]
  }

  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    set driver {}
    set loads {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] } else { lappend loads [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
        continue
      }
      lappend loads $pin
      if {[clock_sink_pin $iterm]} continue
      if {![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    dict set nets [$net getName] [list $driver [lsort $loads]]
  }
  dict create cells $cells nets $nets
}
