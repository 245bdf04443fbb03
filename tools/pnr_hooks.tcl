# Layout hooks

# Build the clock trees within a skew target, without copies of gates
proc build_clock_trees {root_buffer buffers skew_target} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $skew_target -no_gate_clones
}

# Extract the routed wires and hand them to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
