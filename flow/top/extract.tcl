# Parasitics of the routed top as sign-off extracts them: OpenROAD's extractor with the platform's
# rules and via resistances, on the layout written as DEF. The layout tool's own extraction read
# TR29's long M7 runs with the same resistance and capacitance but some 60% less delay (the merge
# chain's stretches 41 to 55 ps against 65 to 82 ps, the clock trunk's 37 against 64), so repairs
# and useful skew on the routed layout are judged on these.
# Needs TOP_EXTRACT_LEFS (technology, cells, slice abstract), TOP_LIBS and PLATFORM_DIR.
# Port budgets count from the mean clock arrival, which the constraints take when they are read, so
# a session reads them (SDC) once, after its first parasitics. Read a second time in the layout
# tool, they put the TM stage's slack 130 ps under sign-off's.
proc top_extract_like_signoff {work {sdc ""}} {
  file mkdir $work
  write_def $work/layout.def
  set script [open $work/extract.tcl w]
  puts $script "foreach lef {$::env(TOP_EXTRACT_LEFS)} { read_lef \$lef }"
  puts $script "read_def $work/layout.def"
  puts $script "foreach lib {$::env(TOP_LIBS)} { read_liberty \$lib }"
  puts $script "source $::env(PLATFORM_DIR)/setRC.tcl"
  puts $script "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $script "write_spef $work/layout.spef"
  close $script
  set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]
  exec [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}] -no_splash -no_init -threads $threads \
    -exit $work/extract.tcl > $work/extract.log 2>@1
  read_spef $work/layout.spef
  if {$sdc ne ""} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
}
