# Reserve for global routing alone

# With the placer's reserve one vertical edge at the output buffer's
# south-west corner, where its 512 data pins escape, stayed a track over,
# with free tracks, so global routing keeps no reserve on the vertical M3
# and 5% on M5. The detailed router closes there without violations.
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10

source [file join [file dirname [info script]] .. hold_repair.tcl]

# The stock power recovery reports power before it starts, which stops with
# two corners loaded, so it runs without the report.
proc recover_power_helper {} {
  if {$::env(RECOVER_POWER) == 0} {
    return
  }
  repair_timing -recover_power $::env(RECOVER_POWER) -verbose
}
