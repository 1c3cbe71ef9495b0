# Reset bypass without glitch cover
# Synthesis builds each reset bypass (test_mode ? reset pin : synchronizer)
# as a glitch-free OA222 whose third term repeats the other two. test_mode
# is static in every mode, so the cover is not needed, and with it the raw
# reset stays in the logic's fan-in even with test_mode held at 0, which the
# crossing check does not accept. Where the first terms are complements (one
# input is the inverted other), the gate becomes an OA22 of its first two
# terms, which is the same function.
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set rewritten 0
foreach inst [$block getInsts] {
  if {![regexp {^OA222x2_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets C1] ne [dict get $nets A2] || [dict get $nets C2] ne [dict get $nets B2]} continue
  set inverted NULL
  foreach iterm [[dict get $nets A1] getITerms] {
    if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set inverted [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$inverted ne [dict get $nets B1] || [dict get $nets B1] ne $test_mode} continue

  set name [$inst getName]
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster OA22x2_ASAP7_75t_$flavour] $name]
  foreach pin {A1 A2 B1 B2 Y} {
    [$gate findITerm $pin] connect [dict get $nets $pin]
  }
  incr rewritten
}
puts "reset_bypass: $rewritten reset bypass gates without glitch cover"
