# Clock trees

# Clock pins of registers and macros that a net reaches through buffers,
# inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs [lmap other [$inst getITerms] {
        expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? [$other getNet] : [continue]}
      }]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master] && [llength $outputs]} {
        lappend nets {*}$outputs
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Output pin and name of the tree of every clock mux, as {name pin} pairs
proc clock_mux_outputs {} {
  set trees {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_(\w+)_clock_mux\.u_clock_ao$} [$inst getName] -> name]} {
      lappend trees $name [$inst findITerm Y]
    }
  }
  return $trees
}

# Mean late arrival at the sinks of a tree. The timer gives the latest arrival
# over all scenes, which for the test clock is that of shift at the slow corner.
proc mean_sink_arrival {mux_output} {
  set total 0.0
  set count 0
  foreach iterm [clock_sinks [$mux_output getNet]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$count ? $total / $count : 0.0}
}

# Delay the test clock into each mux until every tree's mean insertion from
# scan_clk comes within the step of the latest one, one buffer at a time
proc balance_test_clock {buffer_cell step} {
  set muxes [clock_mux_outputs]
  set latest 0.0
  dict for {name output} $muxes {
    set latest [expr {max($latest, [mean_sink_arrival $output])}]
  }
  set block [ord::get_db_block]
  dict for {name output} $muxes {
    set inst [$output getInst]
    set added 0
    while {[set arrival [mean_sink_arrival $output]] < $latest - $step} {
      set location [lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list [$inst getName]/B1] \
        -location $location -buffer_name ${name}_test_delay -net_name ${name}_test_clock
      incr added
    }
    puts [format "clock: %-5s tree %6.1f ps from scan_clk, %d delay buffers" $name $arrival $added]
  }
}
