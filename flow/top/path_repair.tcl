# Repair of chosen timing paths on a routed layout, one move at a time: a cell of a path takes another
# size or threshold, swaps the path's input pin with a like pin, or is copied, in its size or another,
# for the path's next pin alone. Used by the top's last repair of the port paths (route_ports.tcl) and
# by the I/O ECO (eco/eco.tcl). The caller sets:
#   repair_selections    path selections (find_timing_paths options) whose paths are repaired
#   repair_inputs        the input ports whose paths to an inner endpoint are judged
#   repair_setup_margin  paths below this slack (ps) are repaired, at the slow corner
#   repair_hold_margin   hold slack (ps) that no move may take a cell's paths under
#   repair_steps         moves at most, for one call of path_repair
#   repair_keep          dict of instance names that stay as they are (clock cells)
#   repair_dont_use      names of the cells that no move may use
#   repair_delay_cells   patterns of the hold delay cells, which a copy may be fed ahead of
#   repair_tag           prefix of the messages
# Timing comes from the session's parasitics, which the caller reads as sign-off extracts them.

# Cells of the same function and no smaller, smallest first, so that the other threshold of the
# same size comes before a larger size
proc alternatives {inst} {
  global repair_dont_use
  set master [$inst getMaster]
  set cell [lindex [get_lib_cells [$master getName]] 0]
  set area [get_property $cell area]
  set choices {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {$name eq [$master getName] || $name in $repair_dont_use || [get_property $other area] < $area} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    lappend choices [list [get_property $other area] $name]
  }
  lrange [lmap choice [lsort -real -index 0 $choices] { lindex $choice 1 }] 0 5
}

# The worst slack of the repaired paths. find_timing_paths gives the worst path of each path group,
# and a selection can span several (the slices' inputs hold clk and ring_clk pins).
proc repair_worst {} {
  set worst 1e9
  foreach selection $::repair_selections {
    foreach path [find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc repair_failing {{selections ""}} {
  if {![llength $selections]} { set selections $::repair_selections }
  set found {}
  foreach selection $selections {
    lappend found {*}[find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::repair_setup_margin]
  }
  lsort -real -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $found
}

# Worst slack of the repaired paths to one endpoint: every path to a port or a hardened block's pin,
# the paths from the repaired input ports to any other. A move is judged on these alone: in TE15 the head gate's enable was read
# at -70.7 ps through the output head's own register once its path's cells had moved, so the
# endpoint's slack hid every gain on the path from out_ready.
proc repair_slack_to {endpoint} {
  global repair_inputs
  if {[get_property $endpoint is_port] || [[[[sta::sta_to_db_pin $endpoint] getInst] getMaster] isBlock]} {
    set selection [list -to $endpoint]
  } else {
    set selection [list -from $repair_inputs -to $endpoint]
  }
  set paths [find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} { error "eco: no exporter path to [get_full_name $endpoint]" }
  get_property [lindex $paths 0] slack
}

# Pairs of input pins that the cell's function takes alike, from its truth table
proc like_pins {master} {
  global like_pin_cache
  if {[info exists like_pin_cache($master)]} { return $like_pin_cache($master) }
  set cell [lindex [get_lib_cells $master] 0]
  set inputs [lmap pin [get_lib_pins -of_objects $cell] { if {[get_property $pin direction] eq "input"} { get_name $pin } else continue }]
  set outputs [lmap pin [get_lib_pins -of_objects $cell] { if {[get_property $pin direction] eq "output"} { set pin } else continue }]
  set pairs {}
  if {[llength $outputs] == 1 && [llength $inputs] <= 6 && [get_property [lindex $outputs 0] function] ne ""} {
    set function [string map {* && + ||} [get_property [lindex $outputs 0] function]]
    set function [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]
    foreach a $inputs {
      foreach b $inputs {
        if {[string compare $a $b] >= 0} continue
        set alike 1
        for {set row 0} {$row < (1 << [llength $inputs]) && $alike} {incr row} {
          set index 0
          foreach name $inputs { set v($name) [expr {($row >> $index) & 1}]; incr index }
          set straight [expr $function]
          lassign [list $v($a) $v($b)] v($b) v($a)
          if {[expr $function] != $straight} { set alike 0 }
        }
        if {$alike} { lappend pairs [list $a $b] }
      }
    }
  }
  set like_pin_cache($master) $pairs
}

proc swap_pins {inst a b} {
  set first [$inst findITerm $a]
  set second [$inst findITerm $b]
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# A copy of a cell on the same inputs that drives the given load pin alone
proc clone_for {inst load} {
  global block
  set index 0
  while {[$block findInst [$inst getName]_clone$index] ne "NULL"} { incr index }
  set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$index]
  set net [odb::dbNet_create $block [$inst getName]_clone${index}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $load disconnect
  $load connect $net
  lassign [$inst getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone
}

# The net ahead of the chain of hold delay cells that drives the given net
proc delay_chain_source {net} {
  global repair_delay_cells
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![llength [lmap pattern $repair_delay_cells { if {[string match $pattern $name]} { set pattern } else continue }]]} break
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
    set net [[lindex $inputs 0] getNet]
  }
  return $net
}

proc unclone {clone load original_net} {
  set net [$load getNet]
  $load disconnect
  $load connect $original_net
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $net
}

# Worst hold slack, at either corner, of the paths through the cell's outputs (and its copy's)
proc cell_hold {insts} {
  set worst 1e9
  foreach inst $insts {
    foreach pin [get_pins -of_objects [top_sta_inst $inst] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Moves on one cell of a path, each tried and taken back: another size or threshold, a swap of the
# path's input pin with a like pin, a copy of the cell for the path's next pin alone, such a copy in
# another size or threshold, and such a copy whose path input is fed ahead of the hold delay cells
# that drive that input (the grants' hold delay on out_ready's path to the output head's clock
# gate, 86 ps at SS on the build of a36d115, which the gate's own hold does not need). No move may take the hold slack through the cell under the hold
# margin, or under what it was: on TR41 a hold delay cell before a later-clocked grant became a
# buffer for 33 ps of setup, and the grant then missed hold at SS by 2.6 ps. A copy in another size
# serves a hold delay cell that the exporter's path shares with registers of little hold slack: in
# TE15 the HB3 on out_ready's path to the head gate, 103 ps at SS, also held the grants' hold at
# 11.5 ps, while the gate's own hold had 153 ps. No move may take the endpoint's slack over all its
# paths under what it was or the setup margin.
proc try_moves {inst input load endpoint worst} {
  global repair_setup_margin repair_hold_margin
  set setup_margin $repair_setup_margin
  set hold_margin $repair_hold_margin
  set best {}
  set best_slack [repair_slack_to $endpoint]
  set all_floor [expr {min([get_property $endpoint slack_max], $setup_margin)}]
  set master [[$inst getMaster] getName]
  set hold_floor [expr {min([cell_hold [list $inst]], $hold_margin)}]
  foreach other [alternatives $inst] {
    replace_cell [top_sta_inst $inst] $other
    set slack [repair_slack_to $endpoint]
    set all [get_property $endpoint slack_max]
    set others [repair_worst]
    set hold [cell_hold [list $inst]]
    replace_cell [top_sta_inst $inst] $master
    if {$slack > $best_slack + 0.05 && $all >= $all_floor && $others >= min($worst, $setup_margin) && $hold >= $hold_floor} {
      set best [list size $other]
      set best_slack $slack
    }
  }
  if {$input ne ""} {
    foreach pair [like_pins $master] {
      set pin [[$input getMTerm] getName]
      if {$pin ni $pair} continue
      set partner [lindex [lsearch -all -inline -not -exact $pair $pin] 0]
      swap_pins $inst $pin $partner
      set slack [repair_slack_to $endpoint]
      set all [get_property $endpoint slack_max]
      set others [repair_worst]
      set hold [cell_hold [list $inst]]
      swap_pins $inst $pin $partner
      if {$slack > $best_slack + 0.05 && $all >= $all_floor && $others >= min($worst, $setup_margin) && $hold >= $hold_floor} {
        set best [list swap $pin $partner]
        set best_slack $slack
      }
    }
  }
  if {$load ne "" && ![[$load getInst] isDoNotTouch] && [llength [[$load getNet] getITerms]] > 2} {
    set net [$load getNet]
    set clone [clone_for $inst $load]
    set slack [repair_slack_to $endpoint]
    set all [get_property $endpoint slack_max]
    set others [repair_worst]
    set hold [cell_hold [list $inst $clone]]
    if {$slack > $best_slack + 0.05 && $all >= $all_floor && $others >= min($worst, $setup_margin) && $hold >= $hold_floor} {
      set best [list clone]
      set best_slack $slack
    }
    foreach other [alternatives $clone] {
      replace_cell [top_sta_inst $clone] $other
      set slack [repair_slack_to $endpoint]
      set all [get_property $endpoint slack_max]
      set others [repair_worst]
      set hold [cell_hold [list $inst $clone]]
      replace_cell [top_sta_inst $clone] $master
      if {$slack > $best_slack + 0.05 && $all >= $all_floor && $others >= min($worst, $setup_margin) && $hold >= $hold_floor} {
        set best [list clone $other]
        set best_slack $slack
      }
    }
    if {$input ne ""} {
      set source [delay_chain_source [$input getNet]]
      if {$source ne [$input getNet]} {
        set pin [$clone findITerm [[$input getMTerm] getName]]
        $pin disconnect
        $pin connect $source
        set slack [repair_slack_to $endpoint]
        set all [get_property $endpoint slack_max]
        set others [repair_worst]
        set hold [cell_hold [list $inst $clone]]
        if {$slack > $best_slack + 0.05 && $all >= $all_floor && $others >= min($worst, $setup_margin) && $hold >= $hold_floor} {
          set best [list bypass [$source getName]]
          set best_slack $slack
        }
      }
    }
    unclone $clone $load $net
  }
  list $best $best_slack
}

# One move at a time: of the moves on the cells of the worst path below the margin, the one that
# gains most on that path, without losing on the others, is made. A path on which nothing gains is
# left, and the next one is taken. At most repair_steps moves. Returns the cells that were resized or
# copied, and the copies; repair_resized, repair_clones and repair_swapped gather them over calls.
set repair_resized {}
set repair_clones {}
set repair_swapped {}
proc path_repair {} {
  global block repair_keep repair_resized repair_clones repair_swapped repair_tag
  set left_alone {}
  set placed {}
for {set step 1} {$step <= $::repair_steps} {incr step} {
  set path {}
  foreach candidate [repair_failing] {
    set endpoint [get_property $candidate endpoint]
    if {[get_full_name $endpoint] ni $left_alone} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  set before [repair_slack_to $endpoint]
  set worst [repair_worst]
  set best {}
  set best_slack $before
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $repair_keep [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    if {[get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_sequential]} continue
    set input ""
    set load ""
    if {$index > 0 && ![get_property [lindex $pins $index-1] is_port]} { set input [sta::sta_to_db_pin [lindex $pins $index-1]] }
    if {$index + 1 < [llength $pins] && ![get_property [lindex $pins $index+1] is_port]} { set load [sta::sta_to_db_pin [lindex $pins $index+1]] }
    lassign [try_moves $inst $input $load $endpoint $worst] move slack
    if {[llength $move] && $slack > $best_slack} {
      set best [list $inst $input $load $move]
      set best_slack $slack
    }
  }
  if {![llength $best]} {
    lappend left_alone [get_full_name $endpoint]
    puts [format "%s: nothing gains on the path to %s (%.1f ps)" $repair_tag [get_full_name $endpoint] $before]
    continue
  }
  lassign $best inst input load move
  set master [[$inst getMaster] getName]
  switch [lindex $move 0] {
    size {
      replace_cell [top_sta_inst $inst] [lindex $move 1]
      dict set repair_resized [$inst getName] $inst
      set done "$master -> [lindex $move 1]"
    }
    swap {
      swap_pins $inst {*}[lrange $move 1 2]
      dict set repair_swapped [$inst getName] $inst
      set done "pins [join [lrange $move 1 2] /] swapped"
    }
    clone {
      set clone [clone_for $inst $load]
      lappend repair_clones $clone
      lappend placed $clone
      set done "copied as [$clone getName]"
      if {[llength $move] > 1} {
        replace_cell [top_sta_inst $clone] [lindex $move 1]
        append done " in [lindex $move 1]"
      }
    }
    bypass {
      set clone [clone_for $inst $load]
      set pin [$clone findITerm [[$input getMTerm] getName]]
      $pin disconnect
      $pin connect [$block findNet [lindex $move 1]]
      lappend repair_clones $clone
      lappend placed $clone
      set done "copied as [$clone getName], fed from [lindex $move 1] ahead of the delay cells"
    }
  }
  if {[lindex $move 0] eq "size"} { lappend placed $inst }
  puts [format "%s: %s %s, %s %.1f -> %.1f ps" $repair_tag [$inst getName] $done [get_full_name $endpoint] $before $best_slack]
}
  return $placed
}

# Legalizes the given cells with every other cell locked, then gives back each cell's status.
proc legalize {cells} {
  global block
  set free {}
  foreach inst $cells { dict set free $inst 1 }
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $free $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
  }
  foreach inst $cells { $inst setPlacementStatus PLACED }
  detailed_placement
  dict for {inst placement} $status { $inst setPlacementStatus $placement }
  global_connect
}

proc cell_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}
