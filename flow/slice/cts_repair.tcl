# SRAM clocks on the register tree, then timing repair on the built tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The leaf nets of a tree: nets below its root through tree buffers and
# inverters, without the branches behind clock gates, that reach registers.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each SRAM gets a strong buffer of its own, so that its 25 fF pin slows no
# register's leaf. The buffer is fed SRAM_CLOCK_LEVELS tree levels above the
# leaf buffer nearest to the SRAM and stands SRAM_CLOCK_OFFSET from that
# level's buffer towards the SRAM, so that the level's net takes one more pin
# and a short wire, and the five buffers stand apart, SRAM_CLOCK_CLEARANCE
# clear of the macros. Side by side, or at the end of a row beside a macro,
# they drew the slice's static drop to 0.68%, against its 0.6%. An SRAM
# needs 50 ps of hold at its inputs. Fed at the leaf level its clock came 14
# to 32 ps after the registers' mean arrival at SS, and one level higher 8 to
# 33 ps before it, so its write data and address need less hold delay and its
# read data arrive that much earlier.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# A point moved sideways out of every macro and its clearance
proc clear_of_macros {x y clearance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2 * $clearance : [$box xMax] + $clearance}]
    }
  }
  list $x $y
}
foreach {name root_name} $::slice_macro_clocks {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts_repair.tcl: no leaf of $root_name for $name"
  }
  set source $best
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
    set upper [net_driver [[$source findITerm A] getNet]]
    if {$upper eq "NULL" || ![string match BUF* [[$upper getMaster] getName]]} break
    set source $upper
  }

  set index [incr ::slice_macro_buffers]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$source findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $clock_pin connect $net
  lassign [$source getLocation] source_x source_y
  set gap [expr {abs($pin_x - $source_x) + abs($pin_y - $source_y)}]
  set step [expr {$gap > 0 ? min(1.0, double($::env(SRAM_CLOCK_OFFSET)) * $dbu / $gap) : 0.0}]
  set x [expr {round($source_x + $step * ($pin_x - $source_x))}]
  set y [expr {round($source_y + $step * ($pin_y - $source_y))}]
  $buffer setLocation {*}[clear_of_macros $x $y [expr {round($::env(SRAM_CLOCK_CLEARANCE) * $dbu)}]]
  $buffer setPlacementStatus PLACED
  puts "cts_repair: $name clock on [$buffer getName], beside [$best getName] at [format %.1f [expr {double($best_distance) / $dbu}]] um, fed ahead of [$source getName]"
}
detailed_placement

# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement

# Useful skew at clock gates
# A gate sits two levels below the root and its registers two below it, so
# its clock pin sees the edge some 150 ps before the registers' mean, which
# the port budgets count from. The merge gate's enable comes straight from
# the mg_grant port and missed by a few ps, so a gate within 10 ps of
# missing first takes the faster threshold, whose setup time is about 14 ps
# shorter at SS. Only a gate still short takes its edge one buffer later.
# Its registers then move with it, and every short path into them needs hold
# delay (about 750 hold cells at the merge registers in run R22).
set skew_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [get_pins [$inst getName]/ENA]
  set before [get_property $enable slack_max]
  if {$before >= 10} continue
  set faster [[ord::get_db] findMaster [string map {_75t_R _75t_L} [[$inst getMaster] getName]]]
  if {$faster ne "NULL" && $::env(GATE_FASTER_THRESHOLD)} {
    $inst swapMaster $faster
    puts "cts_repair: [$inst getName] to [$faster getName], enable slack [format %.1f $before] ps before, [format %.1f [get_property $enable slack_max]] ps after"
    if {[get_property $enable slack_max] >= 0} continue
  }
  insert_buffer -buffer_cell [$skew_buffer getName] -load_pins [get_pins [$inst getName]/CLK] \
    -buffer_name clkbuf_gate_skew -net_name clknet_gate_skew
  puts "cts_repair: [$inst getName] clocked one buffer later, enable slack [format %.1f $before] ps before, [format %.1f [get_property $enable slack_max]] ps after"
}

if {$::env(SCAN_ORDER) eq "arrival"} {
  estimate_parasitics -placement
  source [file join [file dirname [info script]] .. scan_order.tcl]
}

source [file join [file dirname [info script]] .. hold_repair.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
