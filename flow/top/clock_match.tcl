# Delay matching of clk after the hub's trees are built, then timing repair on the built tree
#
# A slice's registers see its clock pin's arrival plus the slice's own insertion, which its Liberty
# gives as the clock tree path arcs (the least and the greatest register). Every tap and the hub's root
# get buffers in front of them until the slices' register mean and the hub's register mean meet the
# latest of them.
source [file join [file dirname [info script]] ../../tools/top_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]

set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# The slice's insertion, least and greatest, from the first column (sharp edges) of its slow view
proc slice_insertion {} {
  set file [open $::env(SLICE_LIB)]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { set start [string first {pin(clk)} $text] }
  if {$start < 0} { error "clock_match: no clk pin in $::env(SLICE_LIB)" }
  set section [string range $text $start [expr {$start + 200000}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $section]
    if {$at < 0} { error "clock_match: no $kind arc at clk in $::env(SLICE_LIB)" }
    regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([0-9.]+)} [string range $section $at end] -> first
    lappend values $first
  }
  return $values
}
lassign [slice_insertion] ::insertion_least ::insertion_greatest
set ::insertion_mean [expr {($::insertion_least + $::insertion_greatest) / 2.0}]

set ::slice_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [top_env TOP_SLICE_MASTER pts_slice]"] -filter "name == clk"] {
  regexp {(\d+)\D*$} [get_full_name [get_cells -of_objects $pin]] -> index
  dict set ::slice_clock_pins $index $pin
}
set ::hub_clock_pins [lmap pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  set pin
}]
if {![llength $::hub_clock_pins]} { error "clock_match: no hub register on clk" }

proc hub_arrivals {} {
  set arrivals [lmap pin $::hub_clock_pins { get_property $pin arrival_max_rise }]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  list [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc slice_mean {index} {
  expr {[get_property [dict get $::slice_clock_pins $index] arrival_max_rise] + $::insertion_mean}
}

proc report_arrivals {title} {
  puts "clock_match: $title"
  puts [format "  %-8s %10s %10s %10s" where mean least greatest]
  lassign [hub_arrivals] mean least greatest
  puts [format "  %-8s %10.1f %10.1f %10.1f" hub $mean $least $greatest]
  foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_property [dict get $::slice_clock_pins $index] arrival_max_rise]
    puts [format "  %-8s %10.1f %10.1f %10.1f" slice$index [expr {$pin + $::insertion_mean}] \
      [expr {$pin + $::insertion_least}] [expr {$pin + $::insertion_greatest}]]
  }
}

report_arrivals "before matching (ps at the slow corner, slices by their view's insertion)"

set target [lindex [hub_arrivals] 0]
foreach index {0 1 2 3 4 5 6 7} { set target [expr {max($target, [slice_mean $index])}] }
puts "clock_match: target $target ps"

# A driver's input gets buffers until its registers come within half a buffer of the target.
set delay_cell [top_env TOP_DELAY_CELL BUFx2_ASAP7_75t_R]
proc pad {input measure name} {
  upvar target target delay_cell delay_cell
  set added 0
  while {$added < 40} {
    set late [expr {$target - [eval $measure]}]
    if {$late < 8.0} break
    set cell [get_cells -of_objects $input]
    unset_dont_touch $cell
    unset_dont_touch [get_nets -of_objects $input]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list [expr {$x / $::dbu_match}] [expr {$y / $::dbu_match}]] \
      -buffer_name $name -net_name ${name}_net
    incr added
  }
  return $added
}
set ::dbu_match [[ord::get_db_block] getDbUnitsPerMicron]
foreach index {0 1 2 3 4 5 6 7} {
  set tap [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [dict get $::slice_clock_pins $index]] -filter "direction == output"]]
  set added [pad [get_pins -of_objects $tap -filter "direction == input"] [list slice_mean $index] clock_delay_slice$index]
  puts "clock_match: slice $index, $added delay buffers"
}
# The hub's registers of each clock in groups: those below the root of free registers and those below
# each clock gate.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
        lappend sinks [top_sta_pin $iterm]
      }
    }
  }
  return $sinks
}
proc group_mean {sinks} {
  set sum 0.0
  foreach pin $sinks { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $sinks]}
}
# The part is hub (below the hub root) or stage (the TM stage, below its own root in channel 1).
proc hub_groups {clock prefix {part hub}} {
  set groups {}
  foreach free [get_cells -quiet ${prefix}_${part}_free*] {
    lappend groups [get_pins -of_objects $free -filter "direction == input"] \
      [tree_sinks [[[sta::sta_to_db_inst $free] findITerm Y] getNet]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pattern [top_env TOP_STAGE_ROOT_PATTERN {}]
    if {($pattern ne "" && [string match $pattern [$inst getName]]) != ($part eq "stage")} continue
    set clock_pin [top_sta_pin [$inst findITerm CLK]]
    if {[lsearch -exact [lmap name [get_property $clock_pin clocks] { get_name $name }] $clock] < 0} continue
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} { lappend groups $clock_pin $sinks }
  }
  return $groups
}
proc latest_group {groups} {
  set latest 0.0
  foreach {input sinks} $groups { set latest [expr {max($latest, [group_mean $sinks])}] }
  return $latest
}

# Most of the hub's delay goes in front of its root, where every group shares it, so that the groups
# stay together at the fast corner too, and each group then gets the few buffers that its own tree
# lacks. Buffers in separate chains at every group had the groups apart by 30 ps at the fast corner.
foreach part {hub stage} {
  set groups [hub_groups clk clock_trunk $part]
  if {![llength $groups]} continue
  set part_root [get_cells clock_trunk_${part}_root*]
  set shared [pad [get_pins -of_objects $part_root -filter "direction == input"] [list latest_group $groups] clock_delay_$part]
  set total 0
  foreach {input sinks} $groups {
    incr total [pad $input [list group_mean $sinks] clock_delay_$part]
  }
  puts "clock_match: $part, $shared shared delay buffers, [expr {[llength $groups] / 2}] groups with $total more"
}

# ring_clk has no matching with the slices, but its groups in the hub are evened out for hold.
set ring_groups [hub_groups ring_clk ring_trunk]
set target [latest_group $ring_groups]
set total 0
foreach {input sinks} $ring_groups {
  incr total [pad $input [list group_mean $sinks] ring_delay_hub]
}
puts "clock_match: ring_clk, [expr {[llength $ring_groups] / 2}] groups evened out with $total delay buffers"
detailed_placement
estimate_parasitics -placement
report_arrivals "after matching"

# Useful skew at clock gates. A gate sees the edge one gated tree ahead of its registers, some 100 to
# 200 ps, so an enable that comes late misses. A gate whose enable misses by under 60 ps gets its edge
# later, one buffer at a time, while the paths that leave its registers keep 30 ps; its registers move
# with it. Larger misses are left alone: the intake gates miss by about 200 ps, and their registers
# also capture the record ports, whose hold would then need as much delay on every bit.
proc launch_slack {sinks} {
  set worst 1e9
  foreach pin $sinks {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
foreach {input sinks} [concat [hub_groups clk clock_trunk] [hub_groups clk clock_trunk stage]] {
  set cell [get_cells -of_objects $input]
  if {![string match ICG* [get_property $cell ref_name]]} continue
  set enable [get_pins -of_objects $cell -filter "name == ENA"]
  set before [get_property $enable slack_max]
  if {$before < -60.0} continue
  set added 0
  while {$added < 4 && [get_property $enable slack_max] < 0 && [launch_slack $sinks] > 30.0} {
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $input -location [list [expr {$x / $::dbu_match}] [expr {$y / $::dbu_match}]] \
      -buffer_name clock_skew_gate -net_name clock_skew_gate_net
    incr added
  }
  if {$added} {
    puts [format "clock_match: %s clocked %d buffers later, enable slack %.1f ps before, %.1f after" \
      [get_full_name $cell] $added $before [get_property $enable slack_max]]
  }
}
detailed_placement
estimate_parasitics -placement

# Useful skew at registers that capture from the far slices. The grants read the slices' merge counts
# and the arm captures read the merge bus, both over the arm, while the paths that leave them start
# with well over 100 ps to spare (TR13 sign-off: grants -64 ps in and +149 ps out, captures -61 ps in
# and +315 ps out). The placement estimate reads the merge chain up to 180 ps short of the extracted
# layout (TR22), so each leaf group of such registers is clocked a buffer later while its incoming
# slack by the estimate is under TOP_SKEW_MARGIN and its outgoing slack stays above TOP_SKEW_KEEP.
proc pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
set skew_margin [top_env TOP_SKEW_MARGIN 50]
# A leaf group has up to two dozen registers, which a BUFx2 drove at 79 ps of clock-pin slew at TT
# against the 60 ps limit (TR28), so the skew buffer is a stronger one.
set skew_cell [top_env TOP_SKEW_CELL BUFx6f_ASAP7_75t_R]
set skew_keep [top_env TOP_SKEW_KEEP 60]
foreach pattern [top_env TOP_SKEW_REGISTERS {}] {
  set leaves {}
  foreach cell [get_cells -quiet $pattern] {
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pin]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  if {![dict size $leaves]} { error "clock_match: no register matches $pattern" }
  dict for {leaf clock_pins} $leaves {
    set cells [get_cells -of_objects $clock_pins]
    set inputs [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set before [pin_slack $inputs]
    set added 0
    while {$added < 6 && [pin_slack $inputs] < $skew_margin && [pin_slack $outputs] > $skew_keep} {
      lassign [[sta::sta_to_db_inst [lindex $cells 0]] getLocation] x y
      insert_buffer -buffer_cell $skew_cell -load_pins $clock_pins \
        -location [list [expr {$x / $::dbu_match}] [expr {$y / $::dbu_match}]] \
        -buffer_name clock_skew_register -net_name clock_skew_register_net
      incr added
    }
    if {$added} {
      puts [format "clock_match: %d registers of %s clocked %d buffers later, slack in %.1f ps before, %.1f after, out %.1f" \
        [llength $cells] $pattern $added $before [pin_slack $inputs] [pin_slack $outputs]]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# The trunks and the delay buffers, with every net that they drive, stay as built: the padding took the
# mark off the nets that it split, and the repairs had put four buffers between two stops.
set matched [get_cells -quiet {clock_trunk_* ring_trunk_* clock_delay_* ring_delay_* clock_skew_gate* clock_skew_register*}]
set_dont_touch $matched
set_dont_touch [get_nets -of_objects [get_pins -of_objects $matched]]

if {$::env(SCAN_ORDER) eq "arrival"} {
  source [file join [file dirname [info script]] .. scan_order.tcl]
  detailed_placement
  estimate_parasitics -placement
}

# timing repair on the built tree
source [file join [file dirname [info script]] .. hold_repair.tcl]
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
