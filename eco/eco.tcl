# I/O ECO on the base's routed top: TM ports to the west edge beside the elbow, exporter paths resized
source [file join [file dirname [info script]] ../tools/layout_commands.tcl]
source [file join [file dirname [info script]] ../tools/top_commands.tcl]
source [file join [file dirname [info script]] ../flow/top/outline.tcl]
source [file join [file dirname [info script]] ../flow/top/extract.tcl]
source [file join [file dirname [info script]] ../flow/top/path_repair.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

define_corners slow fast
foreach lib $::env(TOP_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TOP_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT)
file mkdir $report_dir

# TM ports in the order of the patterns, each bus in bit order
set tm_ports [concat {*}[lmap pattern $::env(ECO_TM_PORTS) {
  set found [lmap port [get_ports -quiet $pattern] { get_name $port }]
  if {![llength $found]} { error "eco: no port matches $pattern" }
  lsort -dictionary $found
}]]
set tm_inputs [lmap name $tm_ports { if {[get_property [get_ports $name] direction] eq "input"} { set name } else continue }]
set tm_outputs [lmap name $tm_ports { if {[get_property [get_ports $name] direction] eq "output"} { set name } else continue }]
set exporter_inputs [get_ports -quiet $::env(ECO_EXPORTER_INPUTS)]
set exporter_outputs [get_ports -quiet $::env(ECO_EXPORTER_OUTPUTS)]
if {![llength $exporter_inputs] || ![llength $exporter_outputs]} { error "eco: no exporter ports" }
# The slices' inputs. Taking the TM bus and its repeaters off the vertical arm changes the coupling on
# the clock trunk's stretches there: in TE16 slice 3's clock came 19 ps earlier than on the base, and
# its grant missed setup by 6.0 ps at sign-off. Paths into the slices are repaired with the exporter's.
set slice_inputs [get_pins -quiet $::env(ECO_SLICE_PINS) -filter "direction == input"]
if {![llength $slice_inputs]} { error "eco: no slice input matches $::env(ECO_SLICE_PINS)" }

# timing of both interfaces

proc path_groups {} {
  global tm_inputs tm_outputs exporter_inputs exporter_outputs slice_inputs
  list \
    "TM inputs" [list -from [get_ports $tm_inputs]] \
    "TM ready" [list -to [get_ports $tm_outputs]] \
    "exporter ready" [list -from $exporter_inputs] \
    "exporter outputs" [list -to $exporter_outputs] \
    "slice inputs" [list -to $slice_inputs]
}

# worst slack and failing endpoints of one group, at one corner
proc group_slack {selection delay corner} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} { error "eco: no $delay path for $selection" }
  set worst 1e9
  set failing 0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
    if {[get_property $path slack] < 0} { incr failing }
  }
  list $worst $failing [llength $paths]
}

proc report_interfaces {file title} {
  set out [open $file w]
  puts $out $title
  puts $out [format "%-18s %12s %9s %12s %9s" group "setup (ps)" failing "hold (ps)" failing]
  foreach {name selection} [path_groups] {
    lassign [group_slack $selection max slow] setup setup_failing endpoints
    lassign [group_slack $selection min fast] hold hold_failing -
    puts $out [format "%-18s %12.1f %9s %12.1f %9s" $name $setup "$setup_failing/$endpoints" $hold "$hold_failing/$endpoints"]
  }
  set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -corner slow] { get_property $path slack }]]
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -corner fast] { get_property $path slack }]]
  puts $out [format "%-18s %12.1f %9s %12.1f" "whole design" $setup "" $hold]
  close $out
  puts [exec cat $file]
}

top_extract_like_signoff $report_dir/extract_1 $::env(ECO_SDC)
report_interfaces $report_dir/timing_before.txt "Before the ECO: slow corner setup, fast corner hold, extracted wires"

# The clock network is frozen: its cells take no change, and a trace that reaches one stops the ECO.
set clocks [clock_network $::env(ECO_CLOCK_PORTS)]
set clock_cells [dict get $clocks cells]
puts "eco: [dict size $clock_cells] clock cells and [dict size [dict get $clocks nets]] clock nets held"

proc repeater_kind {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$cell eq ""} { return "" }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return ""
}

proc signal_iterms {inst direction} {
  lmap iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      set iterm
    } else continue
  }
}

proc held {inst} {
  global clock_cells
  if {[dict exists $clock_cells [$inst getName]]} { error "eco: the trace reached clock cell [$inst getName]" }
}

# The TM's first cells are found by tracing through buffers and inverters rather than by name, so
# that any base whose TM pins reach their first cells through repeaters alone will do.
#
# From an input port's net forward through buffers and inverters. Returns the repeaters and the
# first other pins, each with the parity of the inverters before it. A repeater whose output also
# leaves the block is kept as a first cell.
proc trace_input {net parity} {
  set repeaters {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    set output [lindex [signal_iterms $inst output] 0]
    if {$kind eq "" || $output eq "" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
      lappend sinks [list $iterm $parity]
      continue
    }
    held $inst
    lappend repeaters $inst
    lassign [trace_input [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]] more_repeaters more_sinks
    lappend repeaters {*}$more_repeaters
    lappend sinks {*}$more_sinks
  }
  list $repeaters $sinks
}

# From an output port back through a chain of buffers and inverters that feed nothing else. Returns
# the repeaters, the net at the head of the chain and the parity of the chain.
proc trace_output {bterm} {
  set net [$bterm getNet]
  set repeaters {}
  set parity 0
  while 1 {
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} { error "eco: [$net getName] has [llength $drivers] drivers" }
    set inst [[lindex $drivers 0] getInst]
    set kind [repeater_kind $inst]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$kind eq "" || $loads != 1} break
    held $inst
    lappend repeaters $inst
    if {$kind eq "inverter"} { set parity [expr {!$parity}] }
    set net [[lindex [signal_iterms $inst input] 0] getNet]
  }
  list $repeaters $net $parity
}

# The fillers come out for the new cells and go back once they are placed. Filling is
# deterministic, so every row that the ECO leaves alone gets its fillers back as they were.
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { [$inst getMaster] getName } else continue
}]]
remove_fillers
global_route -start_incremental

# The exporter's paths and the paths into the slices below the margin: moves of path_repair.tcl

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set dont_use [get_lib_cells $::env(TOP_DONT_USE_CELLS)]
set_dont_use $dont_use
set dont_use_names [lsort -unique [lmap cell $dont_use { get_name $cell }]]

# The paths that the repair mends: from out_ready, to the exporter's outputs, and into the slices
set repair_selections [list [list -from $exporter_inputs] [list -to $exporter_outputs] [list -to $slice_inputs]]
set repair_inputs $exporter_inputs
set repair_setup_margin $setup_margin
set repair_hold_margin $hold_margin
set repair_steps $::env(ECO_EXPORTER_STEPS)
set repair_dont_use $dont_use_names
set repair_delay_cells {HB*xp67_ASAP7_75t_*}
set repair_tag eco
set repair_keep $clock_cells
path_repair

# TM ports: trace, then one port buffer at each port in place of the old run

set new_cells {}
set touched_nets {}
set removed 0
set input_master [$db findMaster $::env(ECO_INPUT_BUFFER)]
set output_master [$db findMaster $::env(ECO_OUTPUT_BUFFER)]
set inverter_master [$db findMaster $::env(ECO_INVERTER)]
if {"NULL" in [list $input_master $output_master $inverter_master]} { error "eco: a port buffer or inverter cell is missing" }

proc base_name {port} { regsub -all {[^A-Za-z0-9]+} [string trimright $port "\]"] _ }

proc new_cell {master name input_net output_net} {
  global block new_cells
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "eco: could not create $name" }
  [$inst findITerm [[lindex [lmap mterm [$master getMTerms] { if {[$mterm getIoType] eq "INPUT"} { set mterm } else continue }] 0] getName]] connect $input_net
  [$inst findITerm [[lindex [lmap mterm [$master getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { set mterm } else continue }] 0] getName]] connect $output_net
  lappend new_cells $inst
  return $inst
}

# The spine's repeaters and their nets carry the flow's dont_touch mark, which the edits lift.
proc release {repeaters nets} {
  foreach inst $repeaters {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  foreach net $nets {
    if {[$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 0 }
  }
}

proc remove_repeaters {repeaters} {
  global removed block
  set nets {}
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [$iterm getNet] }
    }
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
}

set first_cells {}
set tm_sinks {}
set trace_log [open $report_dir/tm_trace.txt w]
foreach port $tm_inputs {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [trace_input $port_net 0] repeaters sinks
  if {![llength $sinks]} { error "eco: $port reaches no cell" }
  release $repeaters [concat $port_net [lmap sink $sinks { [lindex $sink 0] getNet }]]
  set name [base_name $port]
  set buffered [odb::dbNet_create $block ${name}_port]
  set inverted NULL
  foreach sink $sinks {
    lassign $sink iterm parity
    $iterm disconnect
    if {$parity} {
      if {$inverted eq "NULL"} {
        set inverted [odb::dbNet_create $block ${name}_port_inverted]
        new_cell $inverter_master ${name}_port_inverter $buffered $inverted
        lappend touched_nets $inverted
      }
      $iterm connect $inverted
    } else {
      $iterm connect $buffered
    }
    lappend first_cells [[$iterm getInst] getName]
    lappend tm_sinks $iterm
    puts $trace_log "$port [llength $repeaters] repeaters -> [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
  }
  remove_repeaters $repeaters
  new_cell $input_master ${name}_port_buffer $port_net $buffered
  lappend touched_nets $port_net $buffered
}

foreach port $tm_outputs {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [trace_output $bterm] repeaters source parity
  if {![llength $repeaters]} { error "eco: $port has no port buffer to take the place of" }
  release $repeaters [list $port_net $source]
  set name [base_name $port]
  set driver [lindex [lmap iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  puts $trace_log "$port [llength $repeaters] repeaters <- [[$driver getInst] getName]/[[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName]"
  lappend first_cells [[$driver getInst] getName]
  remove_repeaters $repeaters
  if {$parity} {
    set inverted [odb::dbNet_create $block ${name}_port_inverted]
    new_cell $inverter_master ${name}_port_inverter $source $inverted
    set source $inverted
    lappend touched_nets $inverted
  }
  new_cell $output_master ${name}_port_buffer $source $port_net
  lappend touched_nets $source $port_net
}
close $trace_log
puts "eco: $removed repeaters removed, [llength $new_cells] port cells added, [llength [lsort -unique $first_cells]] first cells"

# new pins: the west edge of the vertical arm north of the hub, in bus order from the south, on the
# west edge's layers and tracks as the floorplan places them

set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set pin_layers $::env(ECO_PIN_LAYERS)
set pin_from $::env(ECO_PIN_FROM)
set pin_to $::env(ECO_PIN_TO)
set pin_length 0.4
set step [expr {($pin_to - $pin_from) / double([llength $tm_ports])}]
set index 0
foreach port $tm_ports {
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  lassign [dict get $pin_tracks $layer] offset pitch
  set y [expr {$pin_from + ($index + 0.5) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $port -layer $layer -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length [expr {$pitch / 2}]]
  incr index
}

# new cells: each input's buffer amid the cells it drives and each output's beside its driver, so
# that the long wire from the pin is driven from outside. Port buffers by the pins drew the wire's
# current from the vertical arm's channels, whose supply is the weakest of the die.

proc box_center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc set_place {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc drives_port {inst} {
  llength [[[lindex [signal_iterms $inst output] 0] getNet] getBTerms]
}

# Cells that drive a port go first, so that a cell that feeds one finds it placed.
set first [lmap inst $new_cells { if {[drives_port $inst]} { set inst } else continue }]
set rest [lmap inst $new_cells { if {![drives_port $inst]} { set inst } else continue }]
foreach inst [concat $first $rest] {
  set input [lindex [signal_iterms $inst input] 0]
  set output [lindex [signal_iterms $inst output] 0]
  if {[drives_port $inst]} {
    set neighbours [lmap iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  } else {
    set neighbours [lmap iterm [[$output getNet] getITerms] { if {[$iterm getInst] ne $inst} { set iterm } else continue }]
  }
  set points [lmap iterm $neighbours { box_center [[$iterm getInst] getBBox] }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set_place $inst $x $y
}

# Routes the given nets anew. Long ones keep off M2 and M3, as in the flow, but for the port nets:
# these run down the lane beside the vertical arm's first slice, where M3 gives a third of the tracks.
proc route_nets {nets} {
  global dbu
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set long [expr {round([top_env TOP_LONG_NET 60] * $dbu)}]
  set long_nets [lmap net $nets {
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] >= $long && ![llength [$net getBTerms]]} { $net getName } else continue
  }]
  if {[llength $long_nets]} { top_net_layers M4-M7 [get_nets $long_nets] }
  puts "eco: [llength $nets] nets to route, [llength $long_nets] of them on M4 to M7"
  global_route -end_incremental
  detailed_route -droute_end_iter 8 -verbose 0
  set left [top_finish_route]
  puts "eco: $left router markers left"
  if {$left > 0} {
    write_db $::env(ECO_ODB_OUT).markers
    error "eco: $left router markers left"
  }
}

set exporter_cells [concat [dict values $repair_resized] $repair_clones [dict values $repair_swapped]]
legalize [concat $new_cells [dict values $repair_resized] $repair_clones]
route_nets [concat $touched_nets [cell_nets $exporter_cells]]

# Slow edges: a pin whose wire detours round the first slice can reach its buffer with too slow an
# edge. That buffer moves to the placeable spot nearest the pin, in the hub or a channel of the
# vertical arm, and drives the rest of the wire.

set outline [top_outline]
set pin_field 1.35
set spots [list [dict get $outline hub]]
foreach channel [lrange [dict get $outline channels] 0 3] {
  lassign $channel x0 y0 x1 y1
  lappend spots [list $x0 $y0 $x1 [expr {$y1 - $pin_field}]]
}

proc nearest_spot {x y} {
  global spots
  set best {}
  foreach spot $spots {
    lassign $spot x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}]
    set py [expr {min(max($y, $y0 + 0.5), $y1 - 0.5)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  lrange $best 1 2
}

# Buffers that share a spot stand ECO_SPOT_PITCH apart along it, so that they draw on more of the
# channel's rails.
top_extract_like_signoff $report_dir/extract_2
set slow {}
set taken {}
set slow_log [open $report_dir/slow_edges.txt w]
foreach inst $new_cells {
  set input [lindex [signal_iterms $inst input] 0]
  set port [lindex [[$input getNet] getBTerms] 0]
  if {$port eq ""} continue
  set slew [get_property [top_sta_pin $input] slew_max]
  if {$slew <= $::env(ECO_SLEW_LIMIT)} continue
  lassign [nearest_spot {*}[box_center [[lindex [$port getBPins] 0] getBBox]]] x y
  set key [format "%.3f %.3f" $x $y]
  dict incr taken $key
  set_place $inst [expr {$x + $::env(ECO_SPOT_PITCH) * ([dict get $taken $key] - 1)}] $y
  lappend slow $inst
  puts $slow_log [format "%s %.1f ps" [$inst getName] $slew]
}
close $slow_log
if {[llength $slow]} {
  global_route -start_incremental
  legalize $slow
  route_nets [cell_nets $slow]
}
puts "eco: [llength $slow] port buffers moved to their pins for slow edges"

# Hold: the old run's delay is gone, and where the TM's first cells are clocked late a pin path
# can now miss hold at the fast corner. Each such pin gets delay cells beside it, as few and as
# small as mend it within its setup slack.

top_extract_like_signoff $report_dir/extract_3
proc pin_slack {iterm kind} {
  get_property [top_sta_pin $iterm] [expr {$kind eq "hold" ? "slack_min" : "slack_max"}]
}

set delay_masters [lmap name $::env(ECO_DELAY_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "eco: no delay cell $name" }
  set master
}]
# A delay cell between a pin and its net, and its removal
proc insert_delay {sink master} {
  global block
  set net [$sink getNet]
  set name "[string map {. _ [ _ ] _ \\ {}} [[$sink getInst] getName]]_[[$sink getMTerm] getName]_delay"
  set index 0
  while {[$block findInst $name$index] ne "NULL"} { incr index }
  set delayed [odb::dbNet_create $block $name${index}_net]
  $sink disconnect
  $sink connect $delayed
  set cell [new_cell $master $name$index $net $delayed]
  set_place $cell {*}[box_center [[$sink getInst] getBBox]]
  return $cell
}

proc remove_delay {sink cell} {
  global new_cells
  set input [lindex [signal_iterms $cell input] 0]
  set net [$input getNet]
  set delayed [$sink getNet]
  $sink disconnect
  $sink connect $net
  set new_cells [lsearch -all -inline -not -exact $new_cells $cell]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
}

# The last cell of a pin's chain grows one size at a time, and once it is the largest another
# cell joins the chain, while the pin misses the hold margin and keeps the setup margin. Run once on
# the TM's first route and once more on the routed layout as sign-off extracts it: in TE18 a delay
# cell on one slot's pin moved the other slot's load on the same port net, and that pin missed hold
# at SS by 3.1 ps at sign-off. Returns the cells added.
proc mend_tm_hold {file} {
  global tm_sinks hold_margin setup_margin delay_masters
  set short [lmap sink $tm_sinks {
    if {[pin_slack $sink hold] < $hold_margin} { set sink } else continue
  }]
  set delay_cells {}
  set delay_log [open $file w]
  if {![llength $short]} {
    close $delay_log
    return {}
  }
  global_route -start_incremental
  set largest [[lindex $delay_masters end] getName]
  foreach sink $short {
    set hold [pin_slack $sink hold]
    set setup [pin_slack $sink setup]
    set chain {}
    while {[pin_slack $sink hold] < $hold_margin} {
      set last [lindex $chain end]
      if {$last ne "" && [[$last getMaster] getName] ne $largest} {
        set smaller [[$last getMaster] getName]
        set index [lsearch -exact [lmap master $delay_masters { $master getName }] $smaller]
        replace_cell [top_sta_inst $last] [[lindex $delay_masters [expr {$index + 1}]] getName]
        if {[pin_slack $sink setup] < $setup_margin} {
          replace_cell [top_sta_inst $last] $smaller
          break
        }
      } elseif {[llength $chain] < $::env(ECO_DELAY_CHAIN)} {
        set cell [insert_delay $sink [lindex $delay_masters 0]]
        if {[pin_slack $sink setup] < $setup_margin} {
          remove_delay $sink $cell
          break
        }
        lappend chain $cell
      } else {
        break
      }
    }
    lappend delay_cells {*}$chain
    puts $delay_log [format "%s/%s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %s" [[$sink getInst] getName] \
      [[$sink getMTerm] getName] $hold [pin_slack $sink hold] $setup [pin_slack $sink setup] \
      [join [lmap cell $chain { [$cell getMaster] getName }] " "]]
  }
  close $delay_log
  legalize $delay_cells
  route_nets [cell_nets $delay_cells]
  return $delay_cells
}
set delay_cells [mend_tm_hold $report_dir/hold.txt]
puts "eco: [llength $delay_cells] delay cells for hold"

# Paths into the exporter's logic that no size, swap or copy mended (TE12: out_ready to the output
# head's clock gate, -7.1 ps, whose cells sat 90 um from the input buffer and 44 um from the gate)
# get their cells placed again, each between its neighbours on the path, at most
# ECO_RELOCATE_PATHS paths; clock cells, ports' buffers and registers stay.
set relocated {}
set relocate_paths [expr {[info exists ::env(ECO_RELOCATE_PATHS)] ? $::env(ECO_RELOCATE_PATHS) : 0}]
# Only a path that fails is placed again: in TE18 the head gate's path from out_ready, met at 11.0 ps,
# had its AND2 copy moved away from the reset synchronizer's path into the same gate, which then
# missed setup by 34.9 ps at sign-off.
set failing [lrange [lmap path [repair_failing [lrange $repair_selections 0 1]] {
  if {[get_property $path slack] < 0} { set path } else continue
}] 0 [expr {$relocate_paths - 1}]]
if {[llength $failing]} {
  global_route -start_incremental
  foreach path $failing {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[llength $cells] && [lindex $cells end] eq $inst} continue
      lappend cells $inst
    }
    # the ends (the port's buffer or the launching register, and the capturing cell) stay put
    for {set round 0} {$round < 3} {incr round} {
      for {set index 1} {$index < [llength $cells] - 1} {incr index} {
        set inst [lindex $cells $index]
        if {[dict exists $clock_cells [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
            [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_sequential]} continue
        lassign [box_center [[lindex $cells $index-1] getBBox]] x0 y0
        lassign [box_center [[lindex $cells $index+1] getBBox]] x1 y1
        set_place $inst [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        dict set relocated [$inst getName] $inst
      }
    }
    puts [format "eco: cells of the path to %s placed between their neighbours (%.1f ps)" \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  legalize [dict values $relocated]
  route_nets [cell_nets [dict values $relocated]]
}
puts "eco: [dict size $relocated] cells placed again"

# The relocation moves cells whose input nets other exporter paths share: in TE13 the AND2 copy, moved
# towards the head gate, put 15 fF more on the NOR2 that drives out_valid, whose edge slowed to 260 ps,
# and the script read out_valid at -22.6 ps (the base: +7.6 ps). The TM's new route changes the slices'
# clocks (TE16). The routed layout is extracted again and the moves are tried once more on the paths
# below the margin.
top_extract_like_signoff $report_dir/extract_4
set late_delay_cells [mend_tm_hold $report_dir/hold_routed.txt]
lappend delay_cells {*}$late_delay_cells
puts "eco: [llength $late_delay_cells] delay cells for hold on the routed layout"
global_route -start_incremental
set placed [path_repair]
puts "eco: [llength $placed] cells resized or copied on the routed layout"
if {[llength $placed]} {
  legalize $placed
  route_nets [cell_nets $placed]
} else {
  global_route -end_incremental
}

set listing [open $report_dir/cells.txt w]
set listed {}
foreach inst [concat $new_cells $repair_clones] { dict set listed [$inst getName] [list added $inst] }
foreach {kind cells} [list resized $repair_resized swapped $repair_swapped moved $relocated] {
  dict for {name inst} $cells {
    if {![dict exists $listed $name]} { dict set listed $name [list $kind $inst] }
  }
}
dict for {name entry} $listed {
  lassign $entry change inst
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %s %.3f %.3f" $change $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing

filler_placement $fill_masters
global_connect
write_db $::env(ECO_ODB_OUT)
write_sdc $::env(ECO_SDC_OUT)

top_extract_like_signoff $report_dir/extract_5
report_interfaces $report_dir/timing_after.txt "After the ECO: slow corner setup, fast corner hold, extracted wires"
