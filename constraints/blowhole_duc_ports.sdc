# Port environment of blowhole_duc

# Drive every input like the neighbours' port buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load the north ports lightly, the neighbours sit next to the edge
set_load 5 [get_ports {fh_* ifft_* dac_*} -filter "direction == output"]
set_load 10 [get_ports {cfg_* scan_*} -filter "direction == output"]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files twice as much because they have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
