# Clock arrivals of clk at the registers of the hub and of each slice, at one corner. A slice's
# registers are its clock pin's arrival plus the clock tree path arcs of its view (least, greatest,
# and their mean).
source [file join [file dirname [info script]] ../../tools/layout_commands.tcl]
source [file join [file dirname [info script]] outline.tcl]
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[top_env TOP_ROUTED 0]} {
  layout_extract $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -global_routing
}

# first value (sharpest edge) of the rising clock tree path arcs at the slice's clk pin
set file [open $::env(SLICE_LIB)]
set text [read $file]
close $file
set start [string first {pin("clk")} $text]
if {$start < 0} { error "report_clocks: no clk pin in $::env(SLICE_LIB)" }
set section [string range $text $start [expr {$start + 200000}]]
set insertion {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set at [string first "timing_type : $kind" $section]
  if {$at < 0 || ![regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([0-9.]+)} [string range $section $at end] -> first]} {
    error "report_clocks: no $kind arc at clk in $::env(SLICE_LIB)"
  }
  lappend insertion $first
}
lassign $insertion least greatest

puts "clk arrivals at the registers, ps ([top_env TOP_CORNER_NAME slow] corner)"
puts [format "%-8s %9s %9s %9s %9s" where mean least greatest spread]
set arrivals [lmap pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  get_property $pin arrival_max_rise
}]
set sum 0.0
foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]
puts [format "%-8s %9.1f %9.1f %9.1f %9.1f" hub [expr {$sum / [llength $arrivals]}] $low $high [expr {$high - $low}]]
set rows {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [top_env TOP_SLICE_MASTER pts_slice]"] -filter "name == clk"] {
  regexp {(\d+)\D*$} [get_full_name [get_cells -of_objects $pin]] -> index
  lappend rows [list $index [get_property $pin arrival_max_rise]]
}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index arrival
  puts [format "%-8s %9.1f %9.1f %9.1f %9.1f" slice$index [expr {$arrival + ($least + $greatest) / 2}] \
    [expr {$arrival + $least}] [expr {$arrival + $greatest}] [expr {$greatest - $least}]]
}
report_clock_skew -clock clk -digits 1
