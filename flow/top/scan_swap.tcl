# Scan flops in place of the hub's plain ones

# Each DFFHQN becomes the SDFH of the same size and threshold, which has the
# same D, CLK and QN pins. The chains are stitched later by location, so SI
# reads the flop's own QN (or D where nothing reads QN) for now and SE is on
# scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: scan_en drives nothing"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict exists $connections QN]} {
    [$scan_inst findITerm SI] connect [dict get $connections QN]
  } else {
    [$scan_inst findITerm SI] connect [dict get $connections D]
  }
  incr swapped
}

# Every plain flop must have become a scan flop.
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped, $plain plain flops left"
if {$plain} {
  error "scan_swap: $plain plain flops left"
}

# The clock must reach every scan flop.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "scan_swap: [$inst getName] has no clock"
  }
}
