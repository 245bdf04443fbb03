# Blowhole-DUC clock tree

source [file join [file dirname [info script]] setup.tcl]
foreach library {modes clock decap spares} { source $flow_dir/lib/$library.tcl }
source $::env(PNR_HOOKS)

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
set clock_skew_target 50
build_clock_trees BUFx12f_ASAP7_75t_L $clock_buffers $clock_skew_target
report_cts

# Check that every spare flop is a sink of its own tree
report_spare_clocks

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

# Insert decap after the tree and before routing, so that the router sees
# its M1 obstructions. The filler takes what is left after routing. ASAP7's
# decap cells have no Liberty view and no capacitance figure, so they are
# placed by where the supply switches, and no charge or dynamic drop is
# claimed for them.
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
set overflow_before [decap_overflow "before decap"]

# Size the reserve for the cells that come later. Without decap, the route
# and ECO stages added 1,070 cells (63 um2, nearly all HB1xp67 for scan
# hold), at most 14 in one 5.4 um bin, and moved 260.
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R}
# Sites kept free beside logic: one HB2xp67 or BUFx2
set decap_keep 5
# Beside scan flops, lockup latches, clock tree cells and in the macro
# region: two hold cells, or a clock buffer a size up
set decap_keep_wide 10
# Runs of decap stop after two DECAPx10 for the width of one HB2xp67 or
# BUFx2, so that open stretches keep room for repair on long wires too
set decap_run 44
set decap_pause 5
# Leaf buffers of clk_core reach four rows and as far either side
set decap_clock_reach 1.08
# The half-band and CORDIC area: strap-pitch bins where their cells hold half
# the cell area
set decap_halfband_bin 5.4
set decap_halfband_share 0.5
# Macro pin edges reach half the 12 um entry channel
set decap_macro_reach 6.0
# Every strap-pitch bin with decap keeps 5% of its sites free in runs of a
# hold cell or more (above the 3.5% that 14 cells of 5 sites take), or all
# that it had if that was less
set decap_reserve_bin 5.4
set decap_reserve_least 0.05

# Find the clock loads and the regions
set block [ord::get_db_block]
set clock_cells {}
foreach {name output} [clock_mux_outputs] {
  set tree [decap_tree [$output getNet]]
  set clock_cells [dict merge $clock_cells [dict get $tree buffers]]
  if {$name eq "core"} { set core_tree $tree }
}
set clock_loads [dict merge [dict get $core_tree leaves] [dict get $core_tree sinks]]
set leaf_bins [decap_near_bins [dict values [dict get $core_tree leaves]] $decap_clock_reach $decap_clock_reach]
set halfband_bins [decap_area_bins {^u_carrier_\d+\.u_(halfband|cordic)\.} $decap_halfband_bin $decap_halfband_share]
set dbu [$block getDbUnitsPerMicron]
set band [lindex [[$block findRegion north_band] getBoundaries] 0]
set band_box [lmap value [list [$band xMin] [$band yMin] [$band xMax] [$band yMax]] { expr {double($value) / $dbu} }]
set pin_edges [decap_pin_edges $decap_macro_reach]
puts [format "decap: clk_core has %d leaf drivers and %d registers, %d half-band and CORDIC bins" \
  [dict size [dict get $core_tree leaves]] [dict size [dict get $core_tree sinks]] [dict size $halfband_bins]]

# Place by the plan: beside the loads that switch on one clk_core edge, in
# the half-band and CORDIC area, in the north band, at the macro pin edges,
# then in the rest of the free sites
set decap_plan {
  clock {{x y left right} {
    expr {[dict exists $::clock_loads [expr {$left eq "" ? "" : [$left getName]}]] ||
      [dict exists $::clock_loads [expr {$right eq "" ? "" : [$right getName]}]] ||
      [dict exists $::leaf_bins [decap_bin $x $y $::decap_clock_reach]]}
  }}
  halfband {{x y left right} { dict exists $::halfband_bins [decap_bin $x $y $::decap_halfband_bin] }}
  band {{x y left right} { decap_inside $x $y [list $::band_box] }}
  macro {{x y left right} { decap_inside $x $y $::pin_edges }}
  rest {{x y left right} { return 1 }}
}
set free_before [decap_free_share $decap_reserve_bin 4]
lassign [place_decap $decap_plan $decap_masters $clock_cells $decap_keep $decap_keep_wide macro \
  $decap_run $decap_pause] decap_count decap_area
global_connect

# Report count and area by region
set areas [decap_cell_area {TAPCELL* FILLER* DECAP* spare_*}]
set logic_area [dict get $areas logic]
set total_count 0
set total_area 0.0
foreach region [dict keys $decap_count] {
  puts [format "decap: %-8s %6d cells %8.1f um2 %5.1f%% of logic" $region [dict get $decap_count $region] \
    [dict get $decap_area $region] [expr {100.0 * [dict get $decap_area $region] / $logic_area}]]
  incr total_count [dict get $decap_count $region]
  set total_area [expr {$total_area + [dict get $decap_area $region]}]
}
puts [format "decap: total    %6d cells %8.1f um2 %5.1f%% of logic (%.1f um2)" $total_count $total_area \
  [expr {100.0 * $total_area / $logic_area}] $logic_area]

# Check the reserve and the global route
lassign [decap_reserve $free_before [decap_free_share $decap_reserve_bin 4] $decap_reserve_bin \
  $decap_reserve_least] reserve worst short
puts [format "decap: at least %.1f%% of the sites free in runs of a hold cell or more in every bin with decap\
  (fewest at %s um), %d bins short" [expr {100 * $reserve}] $worst [llength $short]]
if {[llength $short]} { error "decap: [llength $short] bins short of their reserve, such as [lindex $short 0]" }
check_placement
set overflow_after [decap_overflow "after decap"]
puts "decap: overflow $overflow_before before, $overflow_after after"
if {$overflow_after > $overflow_before} { error "decap: decap added overflow" }

estimate_parasitics -placement
report_scene_slack {func_slow func_fast shift_slow shift_fast}

save_stage $results ${design}_clock
