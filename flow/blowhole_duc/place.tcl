# Blowhole-DUC placement

source [file join [file dirname [info script]] setup.tcl]

read_db $results/${design}_floorplan.odb
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Spread the cells, weighted by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains along the placement
stitch_scan_chains $scan_chains scan_in scan_out test_mode $lockup_cell $scan_out_gate $scan_balance \
  $scan_band $scan_lockup_pairs $scan_end_excluded $results/scan_chains.txt

# Join the new cells to the supplies
global_connect

# Buffer the ports and keep the north ones in the band
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer_cell
set plan [read_pin_plan $block_dir/pins.csv]
fill_port_band north_band [port_cells [lmap pin [dict get $plan north] { lindex $pin 1 }]]

# Buffer the scan outputs at their pins. buffer_ports passes them over,
# because case analysis holds them low in func.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] -location $location \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_gated_$chain
}

# Repair slew, load and fanout, then legalize
repair_design
report_scan_enable scan_en
detailed_placement
check_placement
check_macros {R0 MY}
check_supplies VDD VSS place

# Report setup at the slow corner
estimate_parasitics -placement
check_constraints
report_clock_slack
report_checks -path_group clk_core -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_group clk_core -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} > $results/${design}_place_clk_core.rpt

save_stage $results ${design}_place
