# Layout hooks

# Extract the routed wires and hand them to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
