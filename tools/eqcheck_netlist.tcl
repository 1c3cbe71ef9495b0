# Netlist of a saved layout stage for the equivalence check

read_db $::env(EQCHECK_DB)

# Taps, fill and other cells without signal pins have no timing library,
# and the checker refuses cells that it can't read, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQCHECK_NETLIST)
