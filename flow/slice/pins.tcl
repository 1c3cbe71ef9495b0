# Slice pins on the south edge, grouped by interface from west to east

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$tech getDbUnitsPerMicron]

# Interfaces in the order in which the top's spine meets them. The clock and
# reset sit between steering and merge, near the middle of the edge.
set groups {
  {st_ig_valid st_ig_id st_ig_fields st_ig_set
   st_tm_valid st_tm_id st_tm_fields st_tm_copies st_tm_set
   st_eg_valid st_eg_id st_eg_fields st_eg_set}
  {clk rst_n}
  {cr_return cr_clear_done}
  {mg_grant mg_count mg_valid mg_data}
  {ring_clk ring_rst_n ring_in_valid ring_in_write ring_in_node ring_in_addr ring_in_data ring_in_done
   ring_out_valid ring_out_write ring_out_node ring_out_addr ring_out_data ring_out_done}
  {test_mode scan_en scan_in scan_out}
}

# ordered pin names
set ordered {}
set placed {}
foreach group $groups {
  set members {}
  foreach base $group {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins.tcl: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend members [lindex $bit 1]
      dict set placed [lindex $bit 1] 1
    }
  }
  lappend ordered $members
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed $name]} {
    error "pins.tcl: port $name belongs to no interface"
  }
}

# The pins take the span between the macro columns. Pins alternate between
# M5 and M3 so that each layer keeps a free track between its pins.
set column_width [[[$block getDataBase] findMaster fakeram_256x128] getWidth]
set halo [expr {round($::env(SLICE_HALO_PIN_SIDE) * $dbu)}]
set span_low [expr {[$core xMin] + $column_width + $halo}]
set span_high [expr {[$core xMax] - $column_width - $halo}]
set gap 8
set count 0
foreach members $ordered { incr count [llength $members] }
set slots [expr {$count + $gap * ([llength $ordered] - 1)}]
set step [expr {double($span_high - $span_low) / $slots}]

proc snap_to_track {tech layer_name x} {
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  expr {$origin + round(double($x - $origin) / $pitch) * $pitch}
}

# Each pin is as wide as its layer's wires, since M3 allows only its listed
# widths.
set pin_sizes {M3 {0.018 0.1} M5 {0.024 0.1}}
set slot 0
set pin_number 0
foreach members $ordered {
  foreach name $members {
    set layer [expr {$pin_number % 2 ? "M3" : "M5"}]
    set x [snap_to_track $tech $layer [expr {round($span_low + ($slot + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
      -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
    incr slot
    incr pin_number
  }
  incr slot $gap
}
