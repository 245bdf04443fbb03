# Shift-mode hold by endpoint pin

set classes {D SI SE other}
set required {D SI SE}

# Load the layout and time shift mode at each corner
set check shift_hold_split
set mode_sdcs [list shift $::env(SHIFT_SDC)]
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# Find the flip-flops. Latches, clock gates and macros stay out, so that
# their D and SE pins count as other.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property [get_lib_cells -of_objects $cell] is_memory]} { dict set flops [get_full_name $cell] 1 }
}
puts "$check: [dict size $flops] flip-flops"

# Class of a hold endpoint by its pin
proc pin_class {pin} {
  global flops
  if {[get_property $pin is_port]} { return other }
  set name [get_property $pin lib_pin_name]
  if {$name ni {D SI SE} || ![dict exists $flops [get_full_name [get_cells -of_objects $pin]]]} {
    return other
  }
  return $name
}

# Take the worst hold path to every endpoint in each scene
set failures {}
set class_of {}
set rows {}
foreach corner {slow typical fast} {
  set scene shift_$corner
  puts "$check: timing $scene"
  set slack_of {}
  foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $class_of $name]} { dict set class_of $name [pin_class $pin] }
    if {![dict exists $slack_of $name] || $slack < [dict get $slack_of $name]} { dict set slack_of $name $slack }
  }

  # Count the endpoints and keep the worst of each class
  foreach class $classes {
    dict set rows $corner $class [list 0 "" ""]
  }
  dict for {name slack} $slack_of {
    set class [dict get $class_of $name]
    lassign [dict get $rows $corner $class] count worst worst_pin
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $name
    }
    dict set rows $corner $class [list [incr count] $worst $worst_pin]
  }

  # Check the classes
  foreach class $classes {
    lassign [dict get $rows $corner $class] count worst worst_pin
    if {$count == 0 && $class in $required} {
      lappend failures "no $class endpoint is timed for hold in $scene"
    } elseif {$count > 0 && $worst < 0} {
      lappend failures [format "%s hold slack %.1f ps on %s in %s" $class $worst $worst_pin $scene]
    }
  }
}

# Report the split
puts [format "%-8s %-6s %9s %11s  %s" corner class endpoints "hold (ps)" "worst endpoint"]
dict for {corner by_class} $rows {
  dict for {class row} $by_class {
    lassign $row count worst worst_pin
    if {$count == 0} {
      puts [format "%-8s %-6s %9d %11s  %s" $corner $class 0 - -]
    } else {
      puts [format "%-8s %-6s %9d %11.1f  %s" $corner $class $count $worst $worst_pin]
    }
  }
}

foreach failure $failures { puts "$check: $failure" }
if {[llength $failures]} {
  puts "$check: FAIL"
  exit 1
}
puts "$check: PASS"
