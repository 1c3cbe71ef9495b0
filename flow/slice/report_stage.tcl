# DEF and reports of one saved stage in the func mode: cells and setup at the
# slow corner, hold at the fast one and clock slew at the typical one, each in
# a session of its own

source [file join [file dirname [info script]] ../../tools/layout_commands.tcl]
set reports $::env(SLICE_REPORTS)
file mkdir $reports

read_db $::env(SLICE_DB)
set corner [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "slow"}]
set libraries [dict create slow $::env(SLICE_SLOW_LIBS) fast $::env(SLICE_FAST_LIBS) typical $::env(SLICE_TYPICAL_LIBS)]
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}

# Behind the tree the port budgets move to the mean clock arrival, and
# routed stages are timed on extracted wires.
set clocked [expr {[info exists ::env(SLICE_CLOCKED)] && $::env(SLICE_CLOCKED)}]
set routed [expr {[info exists ::env(SLICE_ROUTED)] && $::env(SLICE_ROUTED)}]
set ::clock_tree_built $clocked
# The wires are read again after the constraints, whose port loads are
# otherwise timed wrongly, and whose mean arrival needs the wires.
source $::env(PLATFORM_DIR)/setRC.tcl
proc read_wires {routed} {
  if {$routed} {
    layout_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
read_wires $routed
read_sdc $::env(SLICE_SDC)
read_wires $routed

if {$corner ne "slow"} {
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths_$corner.txt
  report_worst_slack -min -digits 1 > $reports/hold_summary_$corner.txt
  report_tns -min -digits 1 >> $reports/hold_summary_$corner.txt
  if {$clocked} {
    report_clock_latency -digits 1 > $reports/clock_$corner.txt
    report_clock_skew -digits 1 >> $reports/clock_$corner.txt
    report_clock_skew -hold -digits 1 >> $reports/clock_$corner.txt
    set worst_slew 0
    set worst_pin ""
    foreach pin [get_pins -hierarchical */*] {
      if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    set stream [open $reports/clock_$corner.txt a]
    puts $stream "worst clock pin slew [format %.1f $worst_slew] at $worst_pin"
    close $stream
  }
  exit
}
write_def $::env(SLICE_DEF)

# Cells count without taps, as the utilization of the floorplan does.
set block [ord::get_db_block]
set cells 0
set cell_area 0
set flops 0
set scan_flops 0
set clock_gates 0
set by_flavour {L 0 R 0 SL 0}
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr by_flavour $flavour
  }
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr clock_gates }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]

# Free area: core less the macros with their cut rows, which is the area of
# the rows that remain.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set stats [open $reports/cells.txt w]
puts $stats "cells $cells"
puts $stats "cell_area_um2 [format %.1f [expr {$cell_area / $um2}]]"
puts $stats "flops $flops"
puts $stats "scan_flops $scan_flops"
puts $stats "clock_gates $clock_gates"
dict for {flavour count} $by_flavour {
  puts $stats "cells_$flavour $count"
}
puts $stats "slvt_pct [format %.1f [expr {$cells ? 100.0 * [dict get $by_flavour SL] / $cells : 0}]]"
puts $stats "core_area_um2 [format %.1f $core_area]"
puts $stats "macro_area_um2 [format %.1f [expr {$macro_area / $um2}]]"
puts $stats "free_area_um2 [format %.1f [expr {$row_area / $um2}]]"
puts $stats "utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
close $stats

# timing
if {!$::env(SLICE_PLACED)} {
  exit
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 100000 -slack_max 0 > $reports/setup_ends.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_tns -max -digits 1 >> $reports/summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
if {$clocked} {
  report_clock_latency -digits 1 > $reports/clock_slow.txt
  report_clock_skew -digits 1 >> $reports/clock_slow.txt
}
