# Synthesis of one partition with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first for the units and the macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# RTL
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity so that the register-level
# comparison of sign-off and the scan swap find every RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, not from
# the clock pin, so the estimate takes no tree latency.
set_layout_estimate -figures {latency 0}

synthesize -effort high -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out/paths.txt
report_self_check > $out/self_check.txt

write_netlist $out/$top.v
write_register_record $out/registers.tsv
