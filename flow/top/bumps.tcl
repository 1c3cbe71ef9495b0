# Feed points of the supply grid on M9, standing for the chip's bumps. Each rail has bumps on a
# 43.2 um square pitch, VSS offset by half a pitch in x and y from VDD, so that every bump sits on a
# strap of its own net. A bump is a 16 um pad: every M9 strap of its net under the pad gets points
# 4 um apart along the pad. Writes the [power] sources for sign-off, and the same points as source
# files for the grid analysis.
source [file join [file dirname [info script]] outline.tcl]
read_db $::env(TOP_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 43.2
set pad 16.0
set step 4.0
set origin {VDD {10.8 10.8} VSS {32.4 32.4}}

# bump sites whose pad lies wholly inside the L
set outline [top_outline]
proc inside_die {x y half} {
  global outline
  lassign [dict get $outline die_box] - - width height
  lassign [dict get $outline corner] corner_x corner_y
  if {$x - $half < 0 || $y - $half < 0 || $x + $half > $width || $y + $half > $height} { return 0 }
  expr {$x - $half < $corner_x || $y - $half < $corner_y}
}

set lines {}
set summary {}
set supply [expr {[info exists ::env(TOP_SUPPLY)] ? $::env(TOP_SUPPLY) : 0.7}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set points {}
  set sources [open $::env(TOP_REPORT)/bumps_$net_name.csv w]
  set bumps 0
  lassign [dict get $origin $net_name] x0 y0
  lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
  for {set x $x0} {$x < $die_x / double($dbu)} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y < $die_y / double($dbu)} {set y [expr {$y + $pitch}]} {
      if {![inside_die $x $y [expr {$pad / 2}]]} continue
      set fed 0
      foreach strap $straps {
        lassign $strap center low high
        if {abs($center - $x) > $pad / 2} continue
        for {set along [expr {$y - $pad / 2 + $step / 2}]} {$along < $y + $pad / 2} {set along [expr {$along + $step}]} {
          if {$along < $low || $along > $high} continue
          lappend points [format {["M9", %.3f, %.3f]} $center $along]
          puts $sources [format {%.3f, %.3f, 1.6, %s} $center $along [expr {$net_name eq "VDD" ? $supply : 0}]]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  close $sources
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  lappend summary "$net_name: $bumps bumps, [llength $points] points"
}

set file [open $::env(TOP_REPORT)/bumps.toml w]
puts $file [join $lines "\n"]
close $file
puts [join $summary "\n"]
