# Blowhole-DUC clock tree

source [file join [file dirname [info script]] setup.tcl]
foreach library {modes clock} { source $flow_dir/lib/$library.tcl }

read_db $results/${design}_place.odb
define_mode_scenes func
read_sdc -mode func $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Build one tree per domain below its clock mux. The macro clock pins stay on
# the register trees, so that they are balanced with their flops. The tree
# builder would otherwise copy each mux next to its leaf buffers and run the
# tree from the clock port, so copies of gates are barred. 30 ps of the 80 ps
# skew limit are kept for routing.
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 50 -no_gate_clones
report_cts

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
add_mode_scenes shift
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement

# Delay scan_clk into the shorter trees, so that the four trees agree in shift
balance_test_clock BUFx2_ASAP7_75t_R 10

foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "clock: latency at $scene"
  report_clock_latency -scene $scene
}

# Repair setup
repair_timing -setup -setup_margin 10

# Give every macro input one hold cell, sized for its fast-corner miss of the
# 50 ps macro hold. Delays are the cells' own at FF under a light load.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
set macro_hold_cells {HB1xp67_ASAP7_75t_R 13 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}
insert_macro_hold_cells {func_fast shift_fast} $macro_hold_margin $macro_hold_cells

# Repair hold with the hold cells allowed
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement

estimate_parasitics -placement
report_scene_slack {func_slow func_fast shift_slow shift_fast}

save_stage $results ${design}_clock
