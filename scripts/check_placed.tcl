# Legality of a placed database: cells, macros and supply connections
#
# CHECK_DB names the database. CHECK_BREAK=supply or CHECK_BREAK=macro
# damages a copy in memory first, to show that the check fails.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc report_item {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# deliberate damage for the failing run
if {[info exists ::env(CHECK_BREAK)]} {
  if {$::env(CHECK_BREAK) eq "supply"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            break
          }
        }
        break
      }
    }
  } elseif {$::env(CHECK_BREAK) eq "macro"} {
    set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] isBlock]}] 1]
    set first [lindex $macros 0 0]
    set second [lindex $macros 1 0]
    set box [$second getBBox]
    $first setPlacementStatus PLACED
    $first setLocation [$box xMin] [$box yMin]
  }
}

# macros inside the die, placed, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
report_item [expr {[llength $macros] > 0}] "[llength $macros] macros found"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  report_item [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}] "$name is placed"
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  report_item $inside "$name lies inside the die"
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  report_item $on_grid "$name lies on the manufacturing grid"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      report_item 0 "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# every supply pin on a supply net
set unconnected 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$example eq ""} {
        set example ", such as [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report_item [expr {$unconnected == 0}] "every supply pin is on a supply net ($unconnected unconnected$example)"

# standard cells legal in their rows
set placement_ok [expr {![catch {check_placement} message]}]
report_item $placement_ok "standard cells are legally placed"

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
