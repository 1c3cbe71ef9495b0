# Timing repair with hold delay from the hold cells alone

# The stock repair pads hold with the buffers that setup repair uses. The
# hold cells (HOLD_CELLS) give about twice the delay of a buffer of the same
# area, so setup is repaired first with every buffer, and hold then with the
# small buffers that served as hold delay (BUFx2 to BUFx4) barred and the
# hold cells allowed. The larger buffers stay, so that the hold repair can
# still size a buffer up where its delay cells cost setup. Each stage that
# repairs timing sources this file, and its calls of the stock step take this
# path.
proc with_hold_cells {body} {
  if {$::env(HOLD_CELLS) eq ""} {
    uplevel 1 $body
    return
  }
  set buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_*}]
  set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
  set_dont_use $buffers
  unset_dont_use $hold_cells
  uplevel 1 $body
  unset_dont_use $buffers
  set_dont_use $hold_cells
}

if {[info commands repair_timing_helper] eq ""} {
  return
}
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
}

proc repair_timing_helper {args} {
  set others [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
  if {"-hold" ni $args} {
    stock_repair_timing_helper -setup {*}$others
  }
  if {"-setup" ni $args} {
    with_hold_cells {stock_repair_timing_helper -hold {*}$others}
  }
}
