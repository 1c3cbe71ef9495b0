# Useful skew on the routed layout, from the wires extracted as sign-off extracts them.
#
# The registers that capture from the far slices over the arm were clocked later at the tree by
# the placement estimate, and the route repair judged them by the layout tool's own extraction.
# Both read the long M7 stretches of the arm some 60% faster than sign-off's extraction does
# (run record Useful skew on the routed layout): on TR29 the arm captures missed by 168 ps at
# sign-off while the paths that leave them had 250 ps and more to spare. Here sign-off's
# extraction of the routed layout decides (extract.tcl), in this order:
# - nets whose edges come near the slew limit get a buffer beside their driver;
# - each leaf group of TOP_ROUTE_SKEW_REGISTERS is clocked one buffer later at a time while its
#   incoming setup slack is under TOP_ROUTE_SKEW_TARGET and its outgoing slack, less the last
#   buffer's delay, stays above TOP_ROUTE_SKEW_KEEP; groups of TOP_ROUTE_SKEW_PORT_REGISTERS
#   also stay within TOP_ROUTE_SKEW_PORT_WINDOW of the mean arrival of the registers on port paths;
# - a setup repair;
# - hold at the later groups' data pins is mended on the near slices' branches, and the hold
#   repair does the rest;
# - the new cells are placed and routed incrementally.
source [file join [file dirname [info script]] routed_session.tcl]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set target [top_env TOP_ROUTE_SKEW_TARGET 15]
set keep [top_env TOP_ROUTE_SKEW_KEEP 25]
set cell [top_env TOP_ROUTE_SKEW_CELL BUFx6f_ASAP7_75t_R]
set most [top_env TOP_ROUTE_SKEW_MOST 10]
set big_cell [top_env TOP_ROUTE_SKEW_BIG_CELL BUFx12f_ASAP7_75t_R]
set big_group [top_env TOP_ROUTE_SKEW_BIG_GROUP 20]
set hold_margin [top_env TOP_ROUTE_SKEW_HOLD_MARGIN 10]

proc worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}

set work [file rootname $::env(TOP_ODB_OUT)]_extract
top_extract_like_signoff $work/before $::env(TOP_SDC)
puts [format "route_skew: before, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# The port budgets count from the clock pin whose arrival was nearest the mean when the constraints
# were read (at_mean_arrival); sign-off picks its own such pin on the final layout. That register
# keeps its clock while the groups are clocked later and the setup repair runs, or the budgets
# would move with it, and joins its group's later clock after the repairs (TR34 left it, an arm
# capture, at -49.9 ps).
set reference [get_full_name [lindex [at_mean_arrival clk] end]]
set reference_leaf ""
set reference_net ""
puts "route_skew: port budgets count from $reference"

# leaf groups: the registers of each pattern by the net on their clock pins
set groups {}
set port_leaves {}
foreach {setting port} {TOP_ROUTE_SKEW_REGISTERS 0 TOP_ROUTE_SKEW_PORT_REGISTERS 1} {
  foreach pattern [top_env $setting {}] {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { error "route_skew: no register matches $pattern" }
    foreach reg $cells {
      set clock_pin [get_pins -of_objects $reg -filter "is_register_clock == 1"]
      if {![llength $clock_pin]} continue
      set leaf [get_full_name [get_nets -of_objects $clock_pin]]
      if {[get_full_name $clock_pin] eq $reference} {
        set reference_leaf $leaf
        continue
      }
      dict lappend groups $leaf $clock_pin
      if {$port} { dict set port_leaves $leaf 1 }
    }
  }
}

# Registers behind ports whose budgets flat timing counts from a later reference (the mean arrival
# there also counts the slices' registers: 25 ps later on TR43) aim for TOP_ROUTE_SKEW_WIDE_TARGET
# of incoming slack instead: TR43's TM slots met by 8.7 ps at sign-off and missed flat by 17.0 ps.
set wide_target [top_env TOP_ROUTE_SKEW_WIDE_TARGET $target]
set wide_leaves {}
foreach pattern [top_env TOP_ROUTE_SKEW_WIDE_REGISTERS {}] {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} { error "route_skew: no register matches $pattern" }
  foreach reg $cells {
    set clock_pin [get_pins -of_objects $reg -filter "is_register_clock == 1"]
    if {[llength $clock_pin]} { dict set wide_leaves [get_full_name [get_nets -of_objects $clock_pin]] 1 }
  }
}

# Registers on port paths must stay within 5% of the period of the mean clock arrival of such
# registers (sign-off's clocks check). A group of them is clocked later only while its mean
# arrival stays TOP_ROUTE_SKEW_PORT_WINDOW after that mean.
set port_window [top_env TOP_ROUTE_SKEW_PORT_WINDOW 30]
set port_clock_pins {}
foreach pattern [top_env TOP_ROUTE_SKEW_PORTS {}] {
  foreach pin [top_fanout_endpoints [get_ports $pattern]] {
    lappend port_clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  }
  foreach pin [top_fanin_startpoints [get_ports $pattern]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      lappend port_clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    }
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]
if {[dict size $port_leaves] && ![llength $port_clock_pins]} { error "route_skew: no register on the ports' paths" }
proc port_room {clock_pins step} {
  upvar #0 port_clock_pins all port_window window
  expr {[arrival $all] + $window - [arrival $clock_pins] - $step}
}
if {[llength $port_clock_pins]} {
  puts [format "route_skew: %d registers on port paths, mean clock arrival %.1f ps" [llength $port_clock_pins] [arrival $port_clock_pins]]
}

# The incremental global route takes the layers and reserves of the first one: the long nets'
# layers (layers.tcl) and the layers' reserves (fastroute.tcl).
top_route_layers -reserves
global_route -start_incremental

# Slow edges as sign-off reads them: a net whose edge at a load comes within TOP_ROUTE_SKEW_SLEW of
# the library's 320 ps gets a buffer beside its driver (TR33: 320.3 ps at a merge gate's input,
# which the route repair had read under its own margin).
set slew_limit [top_env TOP_ROUTE_SKEW_SLEW 300]
proc over_block {x y} {
  upvar #0 dbu dbu
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} { return 1 }
  }
  return 0
}
set sharpened 0
set unsharpened 0
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver is_clock]} continue
  set slow 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $slew_limit} { set slow 1; break }
  }
  if {!$slow} continue
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # A net with one load gets its buffer halfway along, where the wire is long: beside a driver as
  # strong as the buffer it gained nothing (TT2: spine repeaters' inputs at 386 ps, sign-off).
  set beside 1
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1} {
    set load_box [[sta::sta_to_db_pin $loads] getBBox]
    set half_x [expr {($x + ([$load_box xMin] + [$load_box xMax]) / 2.0 / $dbu) / 2}]
    set half_y [expr {($y + ([$load_box yMin] + [$load_box yMax]) / 2.0 / $dbu) / 2}]
    if {![over_block $half_x $half_y]} {
      set x $half_x
      set y $half_y
      set beside 0
    }
  }
  # Nor does a buffer beside a driver that is already a strong buffer (routed_session.tcl).
  if {$beside && [top_strong_driver $driver]} {
    incr unsharpened
    continue
  }
  set held [top_release_net $net]
  insert_buffer -buffer_cell [top_env TOP_ROUTE_SKEW_SLEW_CELL BUFx12f_ASAP7_75t_L] -net $net -location [list $x $y] \
    -buffer_name sharp_edge_[incr sharpened]_ -net_name sharp_edge_net_${sharpened}_
  if {[llength $held]} { set_dont_touch $held }
}
puts "route_skew: $unsharpened slow nets left to their strong drivers"
puts "route_skew: $sharpened nets with edges over $slew_limit ps buffered"

# Clock gates whose enable has under TOP_ROUTE_SKEW_GATE_SLACK of setup slack take the same gate in
# the faster threshold, whose setup time is 14 ps shorter at SS (ICGx5: 47 against 61 ps at the
# same slew): the output head's gate is clocked at the hub's root, about 200 ps before the mean
# arrival, and its enable from out_ready met by 18.5 ps in TR43, which the ECO's budget (89 ps
# less) turned into an 8.3 ps miss that no size or copy of the logic before it mended.
set gate_slack [top_env TOP_ROUTE_SKEW_GATE_SLACK 40]
set gates_swapped 0
foreach gate [get_cells -quiet * -filter "ref_name =~ ICGx*_ASAP7_75t_R"] {
  set enable [get_pins -quiet -of_objects $gate -filter "name == ENA"]
  if {![llength $enable] || [worst $enable slack_max] >= $gate_slack} continue
  set faster [string map {_75t_R _75t_L} [get_property $gate ref_name]]
  if {![llength [get_lib_cells -quiet */$faster]]} continue
  set kept [[sta::sta_to_db_inst $gate] isDoNotTouch]
  if {$kept} { unset_dont_touch $gate }
  set was [worst $enable slack_max]
  replace_cell $gate $faster
  if {$kept} { set_dont_touch $gate }
  puts [format "route_skew: %s to %s, enable %.1f to %.1f ps" [get_full_name $gate] $faster $was [worst $enable slack_max]]
  incr gates_swapped
}
puts "route_skew: $gates_swapped clock gates in the faster threshold"

# Hold cells that the earlier repairs put into the groups' data cones, while the groups were clocked
# less late, can sit where a short path shares the long one, and cost the long one setup (three
# before grant[3]'s last OR gate took 60 ps off slice 3's count path, -26.3 ps at sign-off). Those on
# paths with less setup slack than the groups aim for come out here, and the hold that they covered
# is padded again below on the short branches.
set group_inputs [get_pins -of_objects [get_cells -of_objects [concat {*}[dict values $groups]]] \
  -filter "direction == input && is_register_clock == 0 && name != SI && name != SE"]
set unpadded_cells {}
foreach hold_cell [get_cells -quiet [top_fanin_cells $group_inputs] -filter "name =~ hold*"] {
  if {[[sta::sta_to_db_inst $hold_cell] isDoNotTouch]} continue
  set output [get_pins -of_objects $hold_cell -filter "direction == output"]
  if {[worst $output slack_max] < $target} { lappend unpadded_cells $hold_cell }
}
if {[llength $unpadded_cells]} {
  remove_buffers $unpadded_cells
}
puts "route_skew: [llength $unpadded_cells] hold cells taken off the groups' late paths"

# Threshold swaps, which move no wire, on the groups' paths out and in with less than
# TOP_ROUTE_SKEW_VT_SLACK: the paths out bound how much later a group can be clocked, and TR56's
# grant[6] to slice 6 kept 19.4 ps behind an RVT inverter and an RVT BUFx3 (61 and 78 ps), which
# held grant[6] at -11.3 ps at sign-off.
set vt_slack [top_env TOP_ROUTE_SKEW_VT_SLACK 60]
set group_regs [get_cells -of_objects [concat {*}[dict values $groups]]]
set vt_paths [concat \
  [find_timing_paths -path_delay max -through [get_pins -of_objects $group_regs -filter "direction == output"] \
    -slack_max $vt_slack -group_path_count 100 -endpoint_path_count 1] \
  [find_timing_paths -path_delay max -to $group_inputs -slack_max $vt_slack -group_path_count 100 -endpoint_path_count 1]]
set vt_swapped [top_vt_swap $vt_paths $hold_margin route_skew]
puts [format "route_skew: %d threshold swaps on %d paths of the groups under %.0f ps" $vt_swapped [llength $vt_paths] $vt_slack]

set inserted {}
set input_pins {}
set total 0
dict for {leaf clock_pins} $groups {
  set regs [get_cells -of_objects $clock_pins]
  set inputs [get_pins -of_objects $regs -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $regs -filter "direction == output"]
  set before_in [worst $inputs slack_max]
  set before_out [worst $outputs slack_max]
  set before_arrival [arrival $clock_pins]
  set added 0
  set step 30.0
  set port [dict exists $port_leaves $leaf]
  set aim [expr {[dict exists $wide_leaves $leaf] ? $wide_target : $target}]
  # The registers that move: the whole leaf while its paths out allow, then those of its registers
  # whose own inputs are still short and whose own paths out allow the next buffer. TR52's tree put
  # five grants on one leaf, where grant[6]'s path out (18.9 ps left at sign-off) held grant[0] at
  # -13.5 ps while grant[0]'s own paths out had 56.9 ps.
  set movers $clock_pins
  set split 0
  while {$added < $most} {
    set mover_regs [get_cells -of_objects $movers]
    set mover_inputs [get_pins -of_objects $mover_regs -filter "direction == input && is_register_clock == 0"]
    set mover_outputs [get_pins -of_objects $mover_regs -filter "direction == output"]
    if {[worst $mover_inputs slack_max] >= $aim} break
    if {[worst $mover_outputs slack_max] - $step <= $keep || ($port && [port_room $movers $step] < 0)} {
      # The paths out that hold the move back first take LVT cells for RVT ones, which moves no wire:
      # TR56's grant[6] to slice 6 kept 19.4 ps behind an RVT inverter and an RVT BUFx3, and their
      # twins gave it 52.0 ps. Cells resized here are legalized and routed with the new clock buffers.
      if {[worst $mover_outputs slack_max] - $step <= $keep} {
        set out_paths [find_timing_paths -path_delay max -through $mover_outputs \
          -slack_max [expr {$keep + $step + 30.0}] -group_path_count 20 -endpoint_path_count 1]
        if {[top_vt_swap $out_paths $hold_margin route_skew] > 0} continue
        # then larger drives: TR61's grant[6] and grant[7] kept 33.0 and 22.8 ps out, under the
        # 21 ps of a clock buffer and the 15 ps kept, behind a BUFx2 of 58 ps on 10 fF
        if {[top_size_up $out_paths $hold_margin route_skew] > 0} continue
      }
      set free {}
      foreach pin $movers {
        set reg [get_cells -of_objects $pin]
        set own_in [get_pins -of_objects $reg -filter "direction == input && is_register_clock == 0"]
        set own_out [get_pins -of_objects $reg -filter "direction == output"]
        if {[worst $own_in slack_max] < $aim && [worst $own_out slack_max] - $step > $keep &&
            (!$port || [port_room [list $pin] $step] >= 0)} {
          lappend free $pin
        }
      }
      if {![llength $free] || [llength $free] == [llength $movers]} break
      set movers $free
      incr split
      continue
    }
    set net [get_nets -of_objects [lindex $movers 0]]
    unset_dont_touch $net
    lassign [[sta::sta_to_db_inst [lindex $mover_regs 0]] getLocation] x y
    set name clock_route_skew_[incr total]_
    set was [arrival $movers]
    # A leaf of more than TOP_ROUTE_SKEW_BIG_GROUP registers takes the stronger cell: TR37's second
    # pass put BUFx6f before leaves of 23 to 33 TM stage registers, at 65.5 ps of clock-pin slew at
    # TT against 60 ps.
    set master [expr {[llength $movers] > $big_group ? $big_cell : $cell}]
    insert_buffer -buffer_cell $master -load_pins $movers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    lappend inserted {*}[get_cells $name*]
    set step [expr {max(10.0, [arrival $movers] - $was)}]
    incr added
  }
  if {$split} {
    puts [format "route_skew: %s, %d of its %d registers clocked later on their own" $leaf [llength $movers] [llength $clock_pins]]
  }
  if {$added && $leaf eq $reference_leaf} {
    set reference_net [get_nets -of_objects [lindex $clock_pins 0]]
  }
  if {$added} {
    lappend input_pins {*}[get_pins -of_objects $regs -filter "direction == input && is_register_clock == 0 && name != SI && name != SE"]
    puts [format "route_skew: %s, %d registers %d buffers later (%.1f ps): slack in %.1f to %.1f ps, out %.1f to %.1f ps" \
      $leaf [llength $regs] $added [expr {[arrival $clock_pins] - $before_arrival}] $before_in [worst $inputs slack_max] \
      $before_out [worst $outputs slack_max]]
  } else {
    puts [format "route_skew: %s, %d registers left: slack in %.1f ps, out %.1f ps" $leaf [llength $regs] $before_in $before_out]
  }
}

# Setup repair on these parasitics, for the port paths and the stretches into the hub that the
# repairs on the layout tool's own extraction took to be met (TR29's scan_out[28], -7.1 ps). The
# spine's chains keep their mark. The repair sizes cells but adds no buffers: TR47's first pass
# added 216 (TR44's 3), whose new wires on the routed layout ran through the spine's hops, and sign-off
# read eight paths to the far slices' st_* pins up to 37.4 ps short.
repair_timing -setup -setup_margin [top_env TOP_ROUTE_SKEW_SETUP_MARGIN 5] -skip_pin_swap -skip_gate_cloning -max_passes 3 \
  {*}[expr {[top_env TOP_ROUTE_SKEW_SETUP_BUFFERS 1] ? {} : {-skip_buffering}}]
puts [format "route_skew: after the setup repair, setup %.1f ps" [sta::worst_slack -max]]


# Hold at the groups' inputs after the later clock. A capture's short path comes from a near slice's
# merge output, which shares the capture's data pin with the far slices' long paths, so a delay cell
# at that pin would cost the far paths as much. Each delay cell goes instead on the branch where the
# short path leaves the slice: at the load of the slice's output pin on that path, while the paths
# through it keep TOP_ROUTE_SKEW_TARGET of setup slack. A short path from a port or a register
# takes its delay cell at the first pin along it whose paths have that setup slack and the cell's
# delay to spare: TR40's hold repair put a buffer at out_ready's pin for the later-clocked grants,
# on the stem that the head gate's enable shares, which then missed by 5.5 ps. What is left goes
# to the hold repair.
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  expr {$slack eq "" ? 1e9 : $slack}
}
proc slice_branch {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq ""} { return "" }
  set previous ""
  foreach point [get_property $path points] {
    set here [get_property $point pin]
    if {$previous ne "" && [get_property $previous direction] eq "output" &&
        [[[[sta::sta_to_db_pin $previous] getInst] getMaster] isBlock]} {
      return $here
    }
    set previous $here
  }
  return ""
}
proc roomy_branch {pin cost} {
  upvar #0 target target
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq ""} { return "" }
  foreach point [lrange [get_property $path points] 1 end] {
    set here [get_property $point pin]
    if {[get_property $here direction] ne "input"} continue
    if {[worst $here slack_max] - $cost >= $target} { return $here }
  }
  return ""
}
set delay_cell [top_env TOP_ROUTE_SKEW_DELAY_CELL HB2xp67_ASAP7_75t_R]
set padded 0
proc pad_hold {pins} {
  upvar #0 padded padded delay_cell delay_cell hold_margin hold_margin target target dbu dbu
  set unpadded {}
  foreach pin [lsort -unique $pins] {
    set tries 0
    set cost 60.0
    while {[hold_slack $pin] < $hold_margin && $tries < 10} {
      set load [slice_branch $pin]
      if {$load eq ""} { set load [roomy_branch $pin $cost] }
      if {$load eq "" || [worst $load slack_max] - $cost < $target} break
      set net [get_nets -of_objects $load]
      set held [get_cells -of_objects [get_pins -of_objects $net]]
      set held [lmap inst $held { if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} { set inst } else { continue } }]
      if {[llength $held]} { unset_dont_touch $held }
      unset_dont_touch $net
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      set name hold_pad_[incr padded]_
      set was [worst $load slack_max]
      insert_buffer -buffer_cell $delay_cell -load_pins $load -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      if {[llength $held]} { set_dont_touch $held }
      set cost [expr {max(10.0, $was - [worst [get_pins -of_objects [get_cells $name*] -filter "direction == input"] slack_max])}]
      incr tries
    }
    if {[hold_slack $pin] < $hold_margin} { lappend unpadded $pin }
  }
  return $unpadded
}
set unpadded [pad_hold $input_pins]
puts "route_skew: $padded delay cells on near slices' branches, [llength $unpadded] inputs still under the hold margin"

# The new clock buffers stay as placed; what hold is left is repaired at both corners.
if {[llength $inserted]} {
  set_dont_touch $inserted
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $inserted]]
}
# The hold repair keeps TOP_ROUTE_SKEW_HOLD_SETUP_MARGIN of setup slack: with none kept, TR41's
# second pass put two hold buffers before an arm capture whose setup then read -2.2 ps at sign-off,
# and with 5 ps kept (TR42) three before another, at -0.7 ps.
set ::env(HOLD_CELLS) [top_env TOP_HOLD_CELLS {}]
source [file join [file dirname [info script]] .. hold_repair.tcl]
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin -setup_margin [top_env TOP_ROUTE_SKEW_HOLD_SETUP_MARGIN 10] -verbose
}

# Only now, with every repair that reads the port budgets done, the register that they count from
# joins its group's later clock: joined before the hold repair, it moved the output budgets 100 ps
# later in this session, and the repair padded ig_ready's path with hold buffers that sign-off then
# read 90 ps late (TR35). Where its group stayed, but its own setup is short (an arm capture: the
# route skew on TR38 left capture_valid[0] at -16.5 ps while the others of its leaf had 141.5 ps),
# it gets later clock buffers of its own, under the same rules as a group. Its own data pins get
# their delay cells on the near branches. Sign-off counts the budgets from the register nearest
# the mean arrival of the final layout, which one register more or less moves by well under a ps.
set reference_pin [get_pins $reference]
set reference_moved 0
if {$reference_net ne ""} {
  set iterm [sta::sta_to_db_pin $reference_pin]
  set nets [list [get_nets -of_objects $reference_pin] $reference_net]
  unset_dont_touch $nets
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $reference_net]
  set_dont_touch $nets
  set reference_moved 1
  puts "route_skew: $reference joins [get_full_name $reference_net]"
} elseif {$reference_leaf ne ""} {
  set reg [get_cells -of_objects $reference_pin]
  set inputs [get_pins -of_objects $reg -filter "direction == input && is_register_clock == 0"]
  set outputs [get_pins -of_objects $reg -filter "direction == output"]
  set before_in [worst $inputs slack_max]
  set step 30.0
  while {$reference_moved < $most && [worst $inputs slack_max] < $target && [worst $outputs slack_max] - $step > $keep} {
    unset_dont_touch [get_nets -of_objects $reference_pin]
    lassign [[sta::sta_to_db_inst $reg] getLocation] x y
    set name clock_route_skew_[incr total]_
    set was [arrival $reference_pin]
    insert_buffer -buffer_cell $cell -load_pins $reference_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    set_dont_touch [get_cells $name*]
    set_dont_touch [get_nets -of_objects $reference_pin]
    set step [expr {max(10.0, [arrival $reference_pin] - $was)}]
    incr reference_moved
  }
  puts [format "route_skew: %s, %d buffers of its own: slack in %.1f to %.1f ps" $reference $reference_moved \
    $before_in [worst $inputs slack_max]]
}
if {$reference_moved} {
  set unpadded [pad_hold [get_pins -of_objects [get_cells -of_objects $reference_pin] \
    -filter "direction == input && is_register_clock == 0 && name != SI && name != SE"]]
  # its scan input, which the hold repair would otherwise have mended, gets delay cells at the pin
  foreach si [get_pins -quiet -of_objects [get_cells -of_objects $reference_pin] -filter "name == SI"] {
    set tries 0
    while {[hold_slack $si] < $hold_margin && [worst $si slack_max] > 100.0 && [incr tries] <= 6} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $si]] getLocation] x y
      set name hold_pad_[incr padded]_
      insert_buffer -buffer_cell $delay_cell -load_pins $si -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    }
    if {[hold_slack $si] < $hold_margin} { lappend unpadded $si }
  }
  puts "route_skew: [llength $unpadded] of the reference register's inputs under the hold margin"
}
detailed_placement
check_placement -verbose
set left [top_route_changes]
puts "route_skew: $left markers left"
if {$left > 0} { error "route_skew: $left router markers left" }
write_db $::env(TOP_ODB_OUT)

top_extract_like_signoff $work/after
puts [format "route_skew: after, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
