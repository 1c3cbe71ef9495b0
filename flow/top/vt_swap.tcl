# Threshold swaps that keep every wire: an RVT cell on a short path takes its LVT twin, which has the
# same outline and pins, so that the routed layout and its extraction stay as they are.

proc top_end_slack {end} {
  get_property [lindex [find_timing_paths -path_delay max -to $end] 0] slack
}

# Swaps along the given paths, each path's endpoint judging: a swap stays if the endpoint gains and
# no hold end falls under hold_margin (or under the worst hold slack before, if that is lower).
# The capturing register of each path is tried too. Returns the number of swaps.
proc top_vt_swap {paths hold_margin {tag vt_swap}} {
  set swapped 0
  set hold_before [sta::worst_slack -min]
  foreach path $paths {
    set end [get_property $path endpoint]
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} { lappend pins $pin }
    }
    lappend pins $end
    foreach pin $pins {
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      set master [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_R $master]} continue
      set twin [string map {_75t_R _75t_L} $master]
      if {![llength [get_lib_cells -quiet */$twin]]} continue
      set was [top_end_slack $end]
      replace_cell $cell $twin
      set now [top_end_slack $end]
      set hold [sta::worst_slack -min]
      if {$now <= $was || ($hold < $hold_margin && $hold < $hold_before)} {
        replace_cell $cell $master
        continue
      }
      incr swapped
      puts [format "%s: %s %s to %s, %s %.1f to %.1f ps" $tag [get_full_name $cell] $master $twin \
        [get_full_name $end] $was $now]
    }
  }
  return $swapped
}

# Larger drives along the given paths, for the paths out of a register group that a later clock
# would leave short: each combinational cell takes the next of the larger drives of its kind and
# threshold that gains at the path's endpoint, with the same hold rule as the swaps. The outline
# changes, so the caller legalizes and routes the cells again. Returns the number of cells resized.
proc top_size_up {paths hold_margin {tag size_up}} {
  set resized 0
  set hold_before [sta::worst_slack -min]
  foreach path $paths {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
      if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} continue
      set master [get_property $cell ref_name]
      if {![regexp {^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_([RL])$} $master -> kind drive fast vt]} continue
      set larger {}
      foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {[regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> other other_fast] && $other > $drive} {
          lappend larger [list $other $name]
        }
      }
      set was [top_end_slack $end]
      set best ""
      set best_slack $was
      foreach candidate [lrange [lsort -integer -index 0 $larger] 0 1] {
        set name [lindex $candidate 1]
        replace_cell $cell $name
        set now [top_end_slack $end]
        set hold [sta::worst_slack -min]
        if {$now > $best_slack && !($hold < $hold_margin && $hold < $hold_before)} {
          set best $name
          set best_slack $now
        }
        replace_cell $cell $master
      }
      if {$best eq ""} continue
      replace_cell $cell $best
      incr resized
      puts [format "%s: %s %s to %s, %s %.1f to %.1f ps" $tag [get_full_name $cell] $master $best \
        [get_full_name $end] $was $best_slack]
    }
  }
  return $resized
}
