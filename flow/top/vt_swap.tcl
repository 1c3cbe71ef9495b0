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
