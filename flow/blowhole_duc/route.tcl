# Blowhole-DUC routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/modes.tcl
source $::env(PNR_HOOKS)

read_db $results/${design}_clock.odb
define_mode_scenes {func shift}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set scenes {func_slow func_fast shift_slow shift_fast}

# Route globally below M8, which belongs to the top's grid
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
global_route -congestion_report_file $results/${design}_congestion.rpt

# Repair on global routes and route the changes again. Hold cells that
# drive far loads break the slew limit once extracted at SS, so slew is
# repaired with a margin after hold, and hold once more after that.
estimate_parasitics -global_routing
report_scene_slack $scenes
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
global_route -start_incremental
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin 25
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slack $scenes

# Route in detail on M2 to M7. M1 stays for pin access,
# since wires on it left corner-spacing faults by the cells' pins. The seed
# is the one that closed the last markers in the entry-buffer channels.
detailed_route -output_drc $results/${design}_route_drc.rpt -top_routing_layer M7 -or_seed 7

# Time the routed block on extracted wires. Hold is repaired to its margins
# in the ECO stage that follows.
extract_for_timing $platform_dir/rcx_patterns.rules
report_scene_slack $scenes

# Check antennas
check_antennas -report_file $results/${design}_antenna.rpt

save_stage $results ${design}_route
