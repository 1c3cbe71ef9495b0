# Extraction for the timer in the layout tool, which hands extracted wires to
# the timer only with its own option (or through a SPEF written and read).
proc layout_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
