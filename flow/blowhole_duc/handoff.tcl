# Blowhole-DUC hand-off views

source [file join [file dirname [info script]] handoff_read.tcl]

# Report a written view, or stop if it is empty
proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} { fail "[file tail $file] is missing or empty" }
  puts "handoff: wrote [file tail $file], [file size $file] bytes"
}

# Collect the ports and the layers of their shapes
set ports {}
set supplies {}
set port_layers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  dict set port_layers [$bterm getName] [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}
if {![llength $supplies]} { fail "the layout has no supply ports" }
puts "handoff: [dict size $ports] signal ports, supplies [join $supplies {, }]"

# Extract the routed wires with the platform's rules. ASAP7 has one rule
# set, so every corner gets the same parasitics.
set spef $handoff/${design}_$suffix.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
check_written $spef

# Check the parasitics' header and ports
set stream [open $spef]
set text [read $stream]
close $stream
if {![regexp "\n\\*DESIGN \"$design\"" $text]} { fail "[file tail $spef] names another design" }
set nets [regexp -all -line {^\*D_NET } $text]
if {$nets == 0} { fail "[file tail $spef] has no nets" }
regexp {\n\*PORTS\n(.*?)\n\n} $text -> port_section
set spef_ports [lmap line [split $port_section \n] { lindex $line 0 }]
foreach port [dict keys $ports] {
  if {$port ni $spef_ports} { fail "[file tail $spef] lacks port $port" }
}
unset text
puts "handoff: [file tail $spef] has $nets nets and every port"
read_spef $spef

# Copy the constraints without their set_driving_cell lines.
# write_timing_model counts an input's driving cell into every arc from the
# port, the clock ports' included, and the top times its own driver again.
set model_sdc_dir $results/handoff_$suffix
file delete -force $model_sdc_dir
file mkdir $model_sdc_dir
foreach file [glob [file dirname $::env(SDC)]/*.sdc] {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set stream [open $model_sdc_dir/[file tail $file] w]
  puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $stream
}

# Stop if a driving cell is left in the copies
foreach file [glob $model_sdc_dir/*.sdc] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[regexp {set_driving_cell} $text]} { fail "[file tail $file] still sets a driving cell" }
}

# Write the timing view of functional mode
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $::env(SDC)]
set liberty $handoff/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix -cell_name $design $liberty
check_written $liberty

# Find the ports that the constraints time, other than clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set timed {}
dict for {port direction} $ports {
  if {$port in $clock_ports} continue
  set side [expr {$direction eq "OUTPUT" ? "-to" : "-from"}]
  if {[llength [find_timing_paths $side [get_ports $port] -path_delay min_max -group_path_count 1]]} {
    lappend timed $port
  }
}

# Check that the view has every port, an arc at each timed port and the clocks
set stream [open $liberty]
set pin ""
set arcs [dict create]
set related_pins [dict create]
set clocks {}
set cells 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    incr cells
    if {$name ne $design} { fail "[file tail $liberty] holds cell $name" }
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    dict incr arcs $pin 0
  } elseif {[regexp {^\s*bus\s*\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    dict incr arcs $pin
    dict set related_pins $related 1
  } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
    lappend clocks $pin
  }
}
close $stream
if {$cells != 1} { fail "[file tail $liberty] holds $cells cells" }
foreach port [dict keys $ports] {
  if {![dict exists $arcs $port]} { fail "[file tail $liberty] lacks port $port" }
}
foreach port $timed {
  if {[dict get $arcs $port] == 0 && ![dict exists $related_pins $port]} {
    fail "[file tail $liberty] has no timing arc at $port"
  }
}
foreach port $clock_ports {
  if {$port ni $clocks} { fail "[file tail $liberty] does not mark $port as a clock" }
}
set clock_names [join $clock_ports {, }]
puts "handoff: [file tail $liberty] has every port, arcs at [llength $timed] timed ports, clocks $clock_names"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  set lef $handoff/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  check_written $lef

  # Compare each pin's layers with the layout's and look for the obstructions
  set stream [open $lef]
  set pin ""
  set lef_layers [dict create]
  set obstructions {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set lef_layers $pin {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set pin OBS
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$pin eq "OBS"} {
        lappend obstructions $layer
      } elseif {$pin ne ""} {
        dict lappend lef_layers $pin $layer
      }
    }
  }
  close $stream
  dict for {port layers} $port_layers {
    if {![dict exists $lef_layers $port]} { fail "[file tail $lef] lacks pin $port" }
    set written [lsort -unique [dict get $lef_layers $port]]
    if {$written ne $layers} { fail "[file tail $lef] puts $port on {$written}, the layout on {$layers}" }
  }
  foreach supply $supplies {
    if {[dict get $port_layers $supply] ne "M7"} { fail "$supply has pins on [dict get $port_layers $supply], not M7" }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructions} { fail "[file tail $lef] has no obstruction on $layer" }
  }
  puts "handoff: [file tail $lef] has every pin on its layers, obstructions on M1 to M7"
}
