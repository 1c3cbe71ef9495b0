# Floorplan of the L: merge chains, slices, the notch, the pins, and the reset bypasses
set here [file dirname [info script]]
source [file join $here merge.tcl]
source [file join $here slices.tcl]
source [file join $here notch.tcl]
source [file join $here pins.tcl]
source [file join $here ../reset_bypass.tcl]
