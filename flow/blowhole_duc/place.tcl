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

# Add spare clusters for a metal-only fix, after the chains so that no chain
# takes their flops
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/spares.tcl

# Mix of one cluster. NOR2 and OR2, which the last three fixes took twice,
# come twice, and AND2, OA21 and AO21, taken once, come once with the other
# AOI and OAI gates. The library has no MUX2, so the AO22 with one of the
# inverters stands in for one. The flop is the chains' own scan master.
set spare_gates {
  INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 2
  AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
}
set spare_flops {SDFHx1_ASAP7_75t_R 1}
set spare_rows 3

# The clusters come to about 1.9% of the logic cells' area. The last three
# fixes took seven cells in three regions, so one cluster covers several such
# fixes, and the reach below over 11,300 registers needs about 70 clusters.

# Tie these inputs high and the rest low. Each gate then follows its A or A1
# input alone once a fix frees that pin, so a spare can serve as a smaller
# gate without new tie wiring. The flops hold D, SI and SE low.
set spare_tie_high {
  NAND2x1 {A B} AND2x2 {A B} AO21x1 A2 AOI21x1 A2 OA21x2 B OAI21x1 B AO22x1 {A2 B2} AOI22x1 {A2 B2} OAI22x1 B2
}

# Regions where fixes are likeliest, by instance name. The status receivers
# belong to the register block, and the crossing logic to reset.
set register_masters {^(SDFH|DFFHQN|DFFASRHQN)}
set spare_regions {
  regs {u_regs.*}
  ingress {u_ingress.*}
  reset {*reset_sync.* *far_reset.* *sync_stage* *_pointer* *_gray*}
}

# Every register must lie within 25 um (Manhattan) of a cluster centre. An x1
# spare at SS that drives 25 um of signal wire (4.3 fF and 0.81 kohm at the
# flow's RC) is about 30 ps slower and has a rise slew of about 75 ps (NOR2x1,
# the weakest pull-up of the mix). That still fits the 32 ps that clk_core's
# worst path keeps after routing, and a longer reach would need a buffer.
# The grid's squares are 24.57 um (an eighth of the core's width and a quarter
# of its height), so a cluster at a square's centre reaches all of it. Squares
# of half the pitch with 12 or more registers of the named regions get a
# cluster of their own. The grid is topped up at far registers until every
# one lies within 22 um, which leaves 3 um for legalization and the later
# stages.
set spare_bound 25.0
set spare_reach 22.0
set spare_pitch 24.57
set spare_dense_count 12

# Keep clusters out of the north band, and 4 um off the macros' pin edges,
# the depth of about five hold buffers at each input
set spare_pin_depth 4.0

set registers [spare_registers $register_masters $spare_regions]
add_spare_clusters $registers $spare_pitch $spare_dense_count $spare_reach \
  [spare_keepouts north_band $spare_pin_depth] $spare_gates $spare_flops $spare_tie_high $spare_rows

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
report_spares $register_masters $spare_regions $spare_bound

# Report setup at the slow corner
estimate_parasitics -placement
check_constraints
report_clock_slack
report_checks -path_group clk_core -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_group clk_core -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} > $results/${design}_place_clk_core.rpt

save_stage $results ${design}_place
