# Floorplan of the L: merge chains, slices, the notch, and the pins
set here [file dirname [info script]]
source [file join $here merge.tcl]
source [file join $here slices.tcl]
source [file join $here notch.tcl]
source [file join $here pins.tcl]
