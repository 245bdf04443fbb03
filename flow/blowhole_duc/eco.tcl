# Blowhole-DUC timing ECO

source [file join [file dirname [info script]] setup.tcl]
foreach library {modes clock eco} { source $flow_dir/lib/$library.tcl }
source $::env(PNR_HOOKS)

# Take the margin and the pass count from the environment where given. The
# macro pins keep at least the plain margin.
foreach {setting name} {hold_margin ECO_HOLD_MARGIN eco_passes ECO_PASSES} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { set $setting $::env($name) }
}
set macro_margin [expr {max($macro_hold_margin, $hold_margin)}]
puts "eco: hold margin $hold_margin ps, $macro_margin ps at macro pins, up to $eco_passes passes"

read_db $results/${design}_route.odb
define_mode_scenes {func shift}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
load_endpoint_classes

set block [ord::get_db_block]
set modes {func shift}
set scenes {func_slow func_fast shift_slow shift_fast}
set hold_scenes {func_fast shift_fast}
set setup_scenes {func_slow shift_slow}
set classes {crossing macro port scan other}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set macro_hold_cells {HB1xp67_ASAP7_75t_R 13 HB2xp67_ASAP7_75t_R 20 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}
set drc_report $results/${design}_eco_drc.rpt

# Time the routed block. Global routes overstate the long port and scan
# wires, so the hold cells put on them before detailed routing are faster
# once extracted than the repair on global routes took them to be.
extract_for_timing $platform_dir/rcx_patterns.rules
report_scene_slack $scenes
set misses [hold_misses $hold_scenes $hold_margin $macro_margin]
set setup [worst_setup $setup_scenes]
puts [format "eco: pass 0, %d hold endpoints under margin (%s), worst setup %.1f ps" \
  [llength $misses] [miss_counts $misses] $setup]

set pass 0
while {([llength $misses] || $setup < 0) && $pass < $eco_passes} {
  incr pass
  set start [clock seconds]
  set before [cell_snapshot]
  global_route -start_incremental

  # Repair setup where it fails, then hold with the hold cells allowed
  if {$setup < 0} { repair_timing -setup }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set padded [pad_macro_pins [hold_misses $hold_scenes $hold_margin $macro_margin] $macro_hold_cells]
  set_dont_use $hold_cells
  puts "eco: pass $pass padded $padded macro pins"

  # Legalize the new and resized cells around the others
  set locked [lock_unchanged $before]
  detailed_placement
  unlock $locked
  check_placement

  # Take the wires off every net whose pins changed or moved
  set nets [report_changes $pass $before]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  puts "eco: pass $pass routes [llength $nets] nets again"

  # Route the changes. The router can stop on a pin that it finds no way
  # into, also on a net that was not touched; every signal wire is then taken
  # off and routed again along the kept guides.
  if {[catch {detailed_route -output_drc $drc_report -top_routing_layer M7 -or_seed 7} message]} {
    puts "eco: pass $pass routing stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $drc_report -top_routing_layer M7 -or_seed 7
  }

  # Time the pass on extracted wires
  extract_for_timing $platform_dir/rcx_patterns.rules
  report_scene_slack $scenes
  set misses [hold_misses $hold_scenes $hold_margin $macro_margin]
  set setup [worst_setup $setup_scenes]
  puts [format "eco: pass %d, %d hold endpoints under margin (%s), worst setup %.1f ps, %d s" \
    $pass [llength $misses] [miss_counts $misses] $setup [expr {[clock seconds] - $start}]]
}

# Report the worst endpoint of each class
set failures [report_endpoint_classes $modes $classes $hold_margin $macro_margin]
report_design_area

# Check antennas
check_antennas -report_file $results/${design}_eco_antenna.rpt

# Keep a failed database apart, so that finishing never takes it
if {[llength $failures]} {
  write_db $results/${design}_eco_failed.odb
  foreach failure $failures { puts "eco: FAIL $failure" }
  puts [format "eco: FAIL after %d of %d passes, %d hold endpoints under margin, worst setup %.1f ps,\
    database kept as %s" $pass $eco_passes [llength $misses] $setup ${design}_eco_failed.odb]
  exit 1
}
puts "eco: PASS after $pass of $eco_passes passes"
file delete -force $results/${design}_eco_failed.odb
save_stage $results ${design}_eco
