# Cells that the flow's own repairs may use

# The stock floorplan step resizes before any step has barred the platform's
# and our cells, so the list is set here first.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] ../reset_bypass.tcl]
