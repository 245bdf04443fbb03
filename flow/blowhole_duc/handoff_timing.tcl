# Port timing tables of the hand-off checks

# Worst slack of the paths from or to a port, or - where none is timed
proc worst_slack {side port delay {to ""}} {
  set worst ""
  set options [expr {$to eq "" ? {} : [list -to $to]}]
  foreach path [find_timing_paths $side $port {*}$options -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  expr {$worst eq "" ? "-" : [format %.3f $worst]}
}

# A line 'port NAME DIRECTION SETUP HOLD' for each port other than the
# clocks and the supplies
proc port_lines {skip} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skip [get_full_name $source] }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
    lappend lines "port $name [get_property $port direction] [worst_slack $side $port max] [worst_slack $side $port min]"
  }
  return $lines
}

# Drive the data inputs and load the outputs otherwise than the constraints
# do, to see how the views hold away from the block's own drive and loads
proc apply_port_environment {} {
  if {![info exists ::env(PORT_DRIVE)] || $::env(PORT_DRIVE) eq ""} { return 0 }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
  }
  set_driving_cell -lib_cell $::env(PORT_DRIVE) -pin Y $inputs
  set_load $::env(PORT_LOAD) [get_ports * -filter "direction == output"]
  puts "handoff: data inputs driven by $::env(PORT_DRIVE), outputs loaded with $::env(PORT_LOAD) fF"
  return 1
}
