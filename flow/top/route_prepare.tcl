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
set spaced_pins [top_env TOP_SPACED_SLICE_PINS {}]
if {[llength $spaced_ports] || [llength $spaced_pins]} {
  set block [ord::get_db_block]
  set width [top_env TOP_SPACED_WIDTH {}]
  create_ndr -name spaced_bus -spacing [top_env TOP_SPACED_RULE {M4:M7 *2}] {*}[expr {$width ne "" ? [list -width $width] : {}}]
  proc buffer_inst {inst} {
    expr {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]}
  }
  # the nets from a start net through buffers, downstream for a driven net (output) and upstream
  # for a loaded one (input)
  proc buffered_nets {net direction spaced_name} {
    upvar $spaced_name spaced
    set todo [list $net]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {$net eq "NULL" || [dict exists $spaced [$net getName]]} continue
      dict set spaced [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![buffer_inst $inst]} continue
        if {$direction eq "OUTPUT" && [$iterm isInputSignal]} {
          foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend todo [$out getNet] } }
        } elseif {$direction eq "INPUT" && [$iterm isOutputSignal]} {
          foreach in [$inst getITerms] { if {[$in isInputSignal]} { lappend todo [$in getNet] } }
        }
      }
    }
  }
  set spaced {}
  foreach pattern $spaced_ports {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_full_name $port]]
      # an input port's net is driven into the design, an output port's loaded from it
      buffered_nets [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}] spaced
    }
  }
  # Slice pins on the paths that set the arm's cycle: the counts from the far slices into the
  # grants and the grants back (TR52 sign-off: slice 3's count to grant[0] at -13.5 ps, its four
  # stretches 28.6 to 114 ps against TR44's 26.5 to 111.8, with up to 41 um more of M6).
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      foreach pattern $spaced_pins {
        if {![string match $pattern $name]} continue
        buffered_nets [$iterm getNet] [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}] spaced
        break
      }
    }
  }
  # Only the stretches over the arm, which layers.tcl keeps on M7, take the rule: with it on every
  # net of the bus, the stretches into the hub's TM box as well (782 nets on M4 to M7), the detailed
  # route diverged (TR31: 39,278 markers left). With it on the 520 stretches over the arm alone
  # it diverged too (TR32), so it is kept to the few nets that set the arm's cycle.
  set count 0
  set both_arms [top_env TOP_SPACED_BOTH_ARMS 0]
  foreach name [dict keys $spaced] {
    if {$name ni $vertical && !($both_arms && $name in $upper)} continue
    assign_ndr -ndr spaced_bus -net $name
    incr count
  }
  puts "route_prepare: $count nets of [join [concat $spaced_ports $spaced_pins] {, }] with the rule spaced_bus (width $width)"
}

source [file join [file dirname [info script]] .. hold_repair.tcl]
