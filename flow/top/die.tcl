# Die and core of the L, from the slice abstract's size
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set ::env(DIE_AREA) [dict get $outline die]
set ::env(CORE_AREA) [dict get $outline core]
puts "L outline: die $::env(DIE_AREA)"
puts "L outline: core $::env(CORE_AREA)"
