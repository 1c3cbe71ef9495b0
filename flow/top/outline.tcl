# Outline of the L: hub at the elbow, slices 0 to 3 up the vertical arm, 4 to 7 along the horizontal arm

proc top_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc snap_down {value grid} { expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0} }
proc snap_up {value grid} { expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0} }
proc microns {values} { lmap value $values { format %.3f $value } }

# Returns a dict of boxes in microns, derived from the slice abstract's size. Slice origins sit on a
# 0.432 um grid in x (sites, M3 and M5 tracks) and 0.54 um in y (row pairs), and each gap is rounded
# down so that no channel is wider than TOP_CHANNEL.
proc top_outline {} {
  set master [[ord::get_db] findMaster [top_env TOP_SLICE_MASTER pts_slice]]
  if {$master eq "NULL"} { error "top_outline: no master [top_env TOP_SLICE_MASTER pts_slice] in the libraries" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  set grid_x 0.432
  set grid_y 0.54
  set channel [top_env TOP_CHANNEL 12.0]
  set edge_x [snap_up [top_env TOP_EDGE 2.0] $grid_x]
  set edge_y [snap_up [top_env TOP_EDGE 2.0] $grid_y]
  set strip [snap_up [top_env TOP_STRIP 45.0] $grid_y]
  set north [snap_up [top_env TOP_NORTH [top_env TOP_EDGE 2.0]] $grid_y]
  set east [snap_up [top_env TOP_EAST [top_env TOP_EDGE 2.0]] $grid_x]
  set core_x [expr {2 * $grid_x}]
  set core_y [expr {2 * $grid_y}]

  # hub at the elbow
  set arm_width [snap_up [expr {$edge_x + $width + $east}] $grid_x]
  set hub_height [snap_up [expr {$strip + $height + $edge_y}] $grid_y]

  # vertical arm, slice 0 nearest the hub
  set slices {}
  set below $hub_height
  foreach index {0 1 2 3} {
    set y [snap_down [expr {$below + $channel}] $grid_y]
    dict set slices $index [microns [list $edge_x $y [expr {$edge_x + $width}] [expr {$y + $height}]]]
    set below [expr {$y + $height}]
  }
  set die_height [snap_up [expr {$below + $north}] $grid_y]

  # horizontal arm, slice 4 nearest the hub
  set left $arm_width
  foreach index {4 5 6 7} {
    set x [snap_down [expr {$left + $channel}] $grid_x]
    dict set slices $index [microns [list $x $strip [expr {$x + $width}] [expr {$strip + $height}]]]
    set left [expr {$x + $width}]
  }
  set die_width [snap_up [expr {$left + $edge_x}] $grid_x]

  set die [microns [list 0 0 $die_width 0 $die_width $hub_height $arm_width $hub_height $arm_width $die_height 0 $die_height]]
  set core [microns [list $core_x $core_y [expr {$die_width - $core_x}] $core_y \
    [expr {$die_width - $core_x}] [expr {$hub_height - $core_y}] [expr {$arm_width - $core_x}] [expr {$hub_height - $core_y}] \
    [expr {$arm_width - $core_x}] [expr {$die_height - $core_y}] $core_x [expr {$die_height - $core_y}]]]

  # channels below each vertical slice and between the horizontal ones
  set channels {}
  set below $hub_height
  foreach index {0 1 2 3} {
    lassign [dict get $slices $index] x0 y0 x1 y1
    lappend channels [microns [list 0 $below $arm_width $y0]]
    set below $y1
  }
  set left $arm_width
  foreach index {4 5 6 7} {
    lassign [dict get $slices $index] x0 y0 x1 y1
    lappend channels [microns [list $left $strip $x0 $hub_height]]
    set left $x1
  }

  dict create \
    slice_size [list $width $height] \
    slices $slices \
    hub [list 0 0 $arm_width $hub_height] \
    strip [list $arm_width 0 $die_width $strip] \
    channels $channels \
    notch [list $arm_width $hub_height $die_width $die_height] \
    corner [list $arm_width $hub_height] \
    die $die \
    core $core \
    die_box [list 0 0 $die_width $die_height]
}
