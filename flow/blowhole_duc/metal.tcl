# Blowhole-DUC metal-only ECO

source [file join [file dirname [info script]] setup.tcl]
foreach library {modes clock eco} { source $flow_dir/lib/$library.tcl }
source $::env(PNR_HOOKS)

read_db $::env(BASE_DB)
define_mode_scenes {func shift}
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments { set_global_routing_layer_adjustment $layers $adjustment }
load_endpoint_classes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set modes {func shift}
set scenes {func_slow func_fast shift_slow shift_fast}
set instance_count [llength [$block getInsts]]

proc eco_fail {message} {
  puts "metal: FAIL, $message"
  exit 1
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { eco_fail "no instance $name" }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "no pin $pin on $inst_name" }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { eco_fail "no net $name" }
  return $net
}

# Read the edits. Every line names a spare used, a net created, or a pin
# taken off or put on a net.
set edits {}
set file [open $::env(ECO_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(use|create|connect|disconnect)\s} $line]} { eco_fail "unread line: $line" }
  lappend edits $line
}
close $file

# Clear dont_touch on the spares used and on the tie nets that they leave,
# and on nothing else. A pin of a dont_touch cell or net cannot be changed.
set spares {}
set tie_nets {}
foreach edit $edits {
  switch [lindex $edit 0] {
    use {
      lassign $edit - name master cluster
      set inst [eco_inst $name]
      if {[[$inst getMaster] getName] ne $master} { eco_fail "$name is no $master" }
      if {![string match ${cluster}_* $name]} { eco_fail "$name is not of cluster $cluster" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { eco_fail "$name already drives [[$iterm getNet] getName]" }
      }
      lappend spares $name
    }
    disconnect {
      lassign $edit - name pin net_name
      if {$name in $spares && [regexp {_(low|high)$} $net_name]} { lappend tie_nets $net_name }
    }
  }
}
foreach name $spares {
  set inst [eco_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    puts "metal: dont_touch cleared on cell $name"
  }
}
foreach name [lsort -unique $tie_nets] {
  set net [eco_net $name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    puts "metal: dont_touch cleared on net $name"
  }
}

# Apply the edits in order, each checked against the database
global_route -start_incremental
set touched {}
foreach edit $edits {
  switch [lindex $edit 0] {
    create {
      set name [lindex $edit 1]
      if {[$block findNet $name] ne "NULL"} { eco_fail "net $name exists already" }
      odb::dbNet_create $block $name
      lappend touched $name
      puts "metal: created net $name"
    }
    disconnect {
      lassign $edit - name pin net_name
      set iterm [eco_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} { eco_fail "$name/$pin is not on $net_name" }
      if {[[$iterm getInst] isDoNotTouch] || [$net isDoNotTouch]} { eco_fail "$name/$pin or $net_name is dont_touch" }
      $iterm disconnect
      lappend touched $net_name
      puts "metal: $name/$pin taken off $net_name"
    }
    connect {
      lassign $edit - name pin net_name
      set iterm [eco_iterm $name $pin]
      if {[$iterm getNet] ne "NULL"} { eco_fail "$name/$pin is still on [[$iterm getNet] getName]" }
      set net [eco_net $net_name]
      if {[[$iterm getInst] isDoNotTouch] || [$net isDoNotTouch]} { eco_fail "$name/$pin or $net_name is dont_touch" }
      $iterm connect $net
      lappend touched $net_name
      puts "metal: $name/$pin put on $net_name"
    }
  }
}

# Take the wires off every touched net and route them again. The tie nets
# keep their other loads.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [eco_net $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "metal: routing [llength $touched] nets again: [join $touched {, }]"
set drc_report $results/${design}_metal_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer M7 -or_seed 7
set markers [expr {[file exists $drc_report] ? [regexp -all -line {^violation type} [read [open $drc_report]]] : 0}]
if {$markers} { eco_fail "$markers routing violations in $drc_report" }

# Give the used spares and their tie nets dont_touch again
foreach name $spares {
  [eco_inst $name] setDoNotTouch 1
  puts "metal: dont_touch set again on cell $name"
}
foreach name [lsort -unique $tie_nets] {
  [eco_net $name] setDoNotTouch 1
  puts "metal: dont_touch set again on net $name"
}

# Report the routed length of each touched net
foreach name $touched {
  set wire [[eco_net $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  puts [format "metal: net %-32s %8.2f um routed" $name $length]
}

# Check that no cell came or went, and the placement
if {[llength [$block getInsts]] != $instance_count} {
  eco_fail "[llength [$block getInsts]] instances after the edits, $instance_count before"
}
check_placement

# Time the changed block on extracted wires: every path through each used
# spare at SS and FF in both modes, then every endpoint class to the margins
# of the timing ECO stage of release 1.2
extract_for_timing $platform_dir/rcx_patterns.rules
report_scene_slack $scenes
foreach name $spares {
  foreach {scene side} {func_slow max func_fast min shift_slow max shift_fast min} {
    foreach path [find_timing_paths -through [get_pins $name/*] -scenes $scene -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1] {
      puts [format "metal: through %s, %s %s slack %.1f ps at %s from %s" $name $scene \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}
set failures [report_endpoint_classes $modes {crossing macro port scan other} $hold_margin $macro_hold_margin]
report_design_area
check_antennas -report_file $results/${design}_metal_antenna.rpt
if {[llength $failures]} {
  foreach failure $failures { puts "metal: FAIL $failure" }
  write_db $results/${design}_metal_failed.odb
  eco_fail "[llength $failures] endpoint classes under their margin, database kept as ${design}_metal_failed.odb"
}

# Write the final views, the netlist without fill
write_db $results/${design}_final.odb
write_def $results/${design}_final.def
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]]} { lappend fill_masters [$master getName] }
  }
}
write_verilog -remove_cells $fill_masters $results/${design}_final.v
puts "metal: PASS, [llength $spares] spares used, [llength $touched] nets routed again"
