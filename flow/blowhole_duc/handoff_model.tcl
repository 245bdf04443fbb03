# Blowhole-DUC timing model of one mode at one corner, before the block's
# own port timing is taken into its arcs

source [file join [file dirname [info script]] handoff_read.tcl]

set mode $::env(MODE)
set stem [expr {$mode eq "func" ? "${design}_$suffix" : "${design}_${mode}_$suffix"}]

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} { fail "[file tail $file] is missing or empty" }
  puts "handoff: wrote [file tail $file], [file size $file] bytes"
}

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] [$bterm getIoType] }
}
read_spef $handoff/${design}_$suffix.spef

# Copy the constraints without their set_driving_cell lines.
# write_timing_model counts an input's driving cell into every arc from the
# port, the clock ports' included, and the top times its own driver again.
set model_sdc_dir $results/handoff_${mode}_$suffix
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

# Write the timing model of the mode as the model writer gives it
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $::env(MODE_SDC)]
set liberty $handoff/${stem}_model.lib
write_timing_model -library_name $stem -cell_name $design $liberty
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

