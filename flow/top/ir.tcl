# Static IR drop of the top's grid, fed at the bump points, with each slice drawn as a fixed load
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# wire loads of the routed nets, for the hub's own power
set spef $::env(TOP_REPORT)/madtom_pts.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# M8 and M9 have no resistance in the platform's LEF; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The slice's abstract carries no power, so every slice instance draws the power that the slice's
# own sign-off measured, macros included.
set slice_master $::env(TOP_SLICE_MASTER)
set slice_power [expr {$::env(TOP_SLICE_POWER_MW) / 1000.0}]
set slices 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
  incr slices
}
if {$slices == 0} { error "no instance of $slice_master in $::env(TOP_ODB)" }
puts [format "%d instances of %s at %.2f mW each" $slices $slice_master $::env(TOP_SLICE_POWER_MW)]

# worst drop of each rail from the voltage at every instance's supply node
set supply $::env(TOP_SUPPLY)
set limit $::env(TOP_IR_LIMIT_PCT)
if {![string is double -strict $limit]} { error "no IR drop limit given" }
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed {}
foreach net {VDD VSS} {
  set voltages $::env(TOP_REPORT)/ir_$net.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $::env(TOP_REPORT)/bumps_$net.csv -voltage_file $voltages

  set file [open $voltages]
  if {[gets $file] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "$voltages: unknown header" }
  set worst 0.0
  set nodes 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$nodes == 0 || $drop > $worst} {
      set worst $drop
      set where "[join [lrange $fields 0 end-5] ,] ($x, $y)"
    }
    incr nodes
  }
  close $file
  if {$nodes == 0} { error "$voltages lists no node" }

  set percent [expr {100.0 * $worst / $supply}]
  puts [format "%s worst drop %.2f mV, %.3f%% of %.2f V, at %s over %d nodes" $net [expr {$worst * 1000}] $percent $supply $where $nodes]
  if {$percent > $limit} { lappend failed $net }
}

if {[llength $failed]} {
  puts [format "FAIL static IR drop of %s above the limit of %.2f%%" [join $failed " and "] $limit]
  exit 1
}
puts [format "PASS static IR drop of both rails within %.2f%%" $limit]
