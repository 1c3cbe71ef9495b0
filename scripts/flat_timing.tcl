# Flat timing of madtom_pts with every pts_slice instance read as its netlist

# FLAT_STEP=extract runs in openroad and writes the top's SPEF. FLAT_STEP=time
# runs in sta, for one mode at one corner.
set step $::env(FLAT_STEP)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

if {$step eq "extract"} {
  # top parasitics
  # The final database comes from the router in a newer schema than OpenROAD
  # reads, so the layout is read from its DEF.
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLAT_TOP_DEF)

  # setRC sets the via resistances in the technology, as for the slice's
  # views, and takes its units from the Liberty.
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLAT_TOP_SPEF)
  exit
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set started [clock seconds]
foreach input {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC} {
  puts "input $input [file normalize $::env($input)] [clock format [file mtime $::env($input)] -format {%Y-%m-%d %H:%M} -gmt 1]"
}

# libraries
# The kit's Liberty warns of timing groups on output ports (1212), and the
# fill and tap cells of the slice netlist, which have no Liberty, become
# empty black boxes (198).
suppress_msg 1212 198
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design madtom_pts

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
set left_out ""
if {[info exists ::env(FLAT_SPEF_LEFT_OUT)]} {
  set left_out $::env(FLAT_SPEF_LEFT_OUT)
}
foreach slice [get_cells -filter "ref_name == pts_slice" *] {
  set path [get_full_name $slice]
  if {$path eq $left_out} {
    puts "slice parasitics left out: $path"
    continue
  }
  read_spef -path $path $::env(FLAT_SLICE_SPEF)
  puts "slice parasitics read: $path"
}

# annotation
# The timer also lists drivers of unloaded nets (spare adder and tie outputs),
# so every listed driver whose net has no other pin is dropped here.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set listing [open $reports/annotation.rpt]
set unannotated [open $reports/unannotated.txt w]
set section ""
while {[gets $listing line] >= 0} {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts $unannotated "unknown $name"
  } elseif {$section eq "partial" || [llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    puts $unannotated "$section $name"
  }
}
close $listing
puts $unannotated "end"
close $unannotated

# constraints
# The SDCs set their loads before they ask for clock arrivals, so the
# parasitics read above hold for the whole session.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# For the failing run clk is made FLAT_SPEEDUP times faster where the SDC
# creates it, and the SDC itself stays as committed.
if {[info exists ::env(FLAT_SPEEDUP)]} {
  rename create_clock create_clock_as_written
  proc create_clock {args} {
    set name [lindex $args [lsearch -exact $args -name]+1]
    set at [expr {[lsearch -exact $args -period] + 1}]
    if {$name eq "clk"} {
      lset args $at [expr {[lindex $args $at] / $::env(FLAT_SPEEDUP)}]
      puts "clk period [lindex $args $at]"
    }
    uplevel 1 [list create_clock_as_written {*}$args]
  }
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAM macros have a typical view only, so they take 10% either way, as
# in the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells fakeram*/*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells fakeram*/*]

# checks
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
puts "flat timing: mode $mode, corner $corner, $check"
report_worst_slack -$side -digits 2
report_tns -$side -digits 2
report_check_types -${side}_delay -violators -format end -digits 2 > $reports/violators.rpt
report_checks -path_delay $side -group_path_count 20000 -format end -digits 2 > $reports/endpoints.rpt
report_checks -path_delay $side -sort_by_slack -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/worst.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops > $reports/check_setup.rpt

puts "flat timing took [expr {[clock seconds] - $started}] s"
