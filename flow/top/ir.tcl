# Static IR drop of the top's grid, fed at the bump points, with each slice drawn as a fixed load
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 have no resistance in the platform's LEF; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A slice draws the macros' 4 mW each and its logic, about 1.5 W/mm2 over its outline.
set density [expr {[info exists ::env(TOP_SLICE_W_PER_MM2)] ? $::env(TOP_SLICE_W_PER_MM2) : 1.5}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set area [expr {[$box dx] * [$box dy] / 1e12}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * $area}]
}

set_pdnsim_net_voltage -net VDD -voltage $::env(TOP_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(TOP_REPORT)/bumps_$net.csv -voltage_file $::env(TOP_REPORT)/ir_$net.csv
}
