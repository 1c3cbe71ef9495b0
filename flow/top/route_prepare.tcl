# Before global routing: the long nets keep to their layers, and setup repair on the global routes may
# give a late long net a rule that keeps the tracks beside it free, which cuts its coupling.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] layers.tcl]
top_route_settings


# The TM bus runs 600 um of M7 from the north pins down the vertical arm to the TM stage, four
# stretches between repeaters in the channels. Sign-off's extraction reads most of such a stretch's
# load as coupling to the spine wires beside it (TR29: 36 of 44 fF), and the stretches took 86 to
# 114 ps each. The nets between the ports in TOP_SPACED_PORTS and the first and last cells that are
# no buffers get a rule with twice the spacing, which keeps the next track on each side free.
set spaced_ports [top_env TOP_SPACED_PORTS {}]
if {[llength $spaced_ports]} {
  set block [ord::get_db_block]
  create_ndr -name spaced_bus -spacing [top_env TOP_SPACED_RULE {M4:M7 *2}]
  proc buffer_inst {inst} {
    expr {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]}
  }
  set spaced {}
  foreach pattern $spaced_ports {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      set todo [list [$bterm getNet]]
      while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $spaced [$net getName]]} continue
        dict set spaced [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![buffer_inst $inst]} continue
          if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend todo [$out getNet] } }
          } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            foreach in [$inst getITerms] { if {[$in isInputSignal]} { lappend todo [$in getNet] } }
          }
        }
      }
    }
  }
  # Only the stretches over the arm, which layers.tcl keeps on M7, take the rule: with it on every
  # net of the bus, the stretches into the hub's TM box as well (782 nets on M4 to M7), the detailed
  # route diverged (TR31: 39,278 markers left). With it on the 520 stretches over the arm alone
  # it diverged too (TR32), and the configuration gives no port.
  set count 0
  foreach name [dict keys $spaced] {
    if {$name ni $vertical} continue
    assign_ndr -ndr spaced_bus -net $name
    incr count
  }
  puts "route_prepare: $count nets of [join $spaced_ports {, }] over the vertical arm with twice the spacing"
}

source [file join [file dirname [info script]] .. hold_repair.tcl]
