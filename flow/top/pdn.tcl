# Supply grid: M1 and M2 rails in the rows, M7 stitching, M8 and M9 straps fed at the bump points on M9
source [file join [file dirname [info script]] outline.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh. The M7 straps are sparse because the vertical arm's spine needs most
# of M7 there; M8 and M9 carry supply only, so they are wide and dense. Each layer's straps of one
# net are one pitch apart, the other net's halfway between.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -spacing [expr {21.6 / 2 - 0.544}] -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.64 -spacing [expr {8.64 / 2 - 1.6}] -offset 1.36
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.64 -spacing [expr {8.64 / 2 - 1.6}] -offset 1.36

# Channel mesh. The spine takes most of M7 in the vertical arm's channels, so their cells would reach
# the M7 straps only along the rails, up to 10.8 um away, and the spine repeaters' rows dropped over
# 3% there (TR13). M5 pairs stand midway between the M7 straps over the arm's width, and M6 pairs
# run across each channel and the rows north of the last slice, the slice's own mesh pattern. Both
# are cut away over the slices, whose abstract blocks M1 to M6, and pdn_hub.tcl takes the M5 pairs
# out of the hub after pdngen.
set outline [top_outline]
set core_x [lindex [dict get $outline core] 0]
set core_y [lindex [dict get $outline core] 1]
set arm_right [lindex [dict get $outline slices 0] 2]
set m5_first [expr {$core_x + 5.4 + 2.7}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$m5_first - $core_x - 0.096}] \
  -number_of_straps [expr {int(($arm_right - $m5_first - 0.2) / 5.4) + 1}]
set bands [lrange [dict get $outline channels] 0 3]
lassign [dict get $outline slices 3] - - - north_y0
lappend bands [list 0 $north_y0 0 [lindex [dict get $outline die_box] 3]]
foreach band $bands {
  lassign $band - y0 - y1
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {$y0 + 2.0 - $core_y}] \
    -number_of_straps [expr {$y1 - $y0 > 9.0 ? 2 : 1}]
}

add_pdn_connect -grid core -layers {M1 M2}
# The stacks' V6 arrays under the wide M7 straps stand closer than the kit's 45 nm cut spacing (TR12:
# 45,084 V6.S markers in a sample of the die); the slices' M6 to M7 arrays already keep this pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The kit's rules want these vias further apart than pdngen places them by default.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 stitching
define_pdn_grid -name slice -macro -cells [top_env TOP_SLICE_MASTER pts_slice] -voltage_domains CORE
# As between M8 and M9, the default V6 arrays stand closer than the kit's spacing rule.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
