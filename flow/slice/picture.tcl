# Picture of the slice: cells, macros and pins, without the grid, and the
# signal wires once it is routed

foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)

set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/V5 Layers/M4 Layers/V4 Layers/M1 Layers/M2 Layers/M3}
if {[info exists ::env(SLICE_ROUTED)] && $::env(SLICE_ROUTED)} {
  set hidden {Nets/Power Nets/Ground Layers/M1 Layers/V1}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 440 {*}$options $::env(SLICE_IMAGE)
