# Clock trees

# Cells of the tree below a net, through buffers, inverters and clock gates:
# those cells by name, the leaf drivers by name, and the clock pins of the
# registers and macros that the tree reaches
proc clock_tree_cells {net} {
  set buffers {}
  set leaves {}
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs [lmap other [$inst getITerms] {
        expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? [$other getNet] : [continue]}
      }]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master] && [llength $outputs]} {
        dict set buffers [$inst getName] $inst
        lappend nets {*}$outputs
      } else {
        lappend sinks $iterm
        if {$driver ne ""} { dict set leaves [$driver getName] $driver }
      }
    }
  }
  return [list buffers $buffers leaves $leaves sinks $sinks]
}

# Clock pins of registers and macros that a net reaches
proc clock_sinks {net} {
  return [dict get [clock_tree_cells $net] sinks]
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

# Worst hold slack at a pin over the given scenes, or nothing if no path ends there
proc pin_hold_slack {pin scenes} {
  set paths [find_timing_paths -to $pin -path_delay min -scenes $scenes -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}

# Put one hold cell in front of every timed input of each macro, at the pin.
# Each cell is the smallest whose delay, given by cells as {master delay ...}
# in ascending order, covers the pin's miss of the target in the scenes, and
# at least the first. The cells are kept from later repairs, which add more
# only where the largest falls short.
proc insert_macro_hold_cells {scenes target cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sizes [dict create]
  set inserted 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [$inst getName]/[[$iterm getMTerm] getName]
      set slack [pin_hold_slack [get_pins $pin_name] $scenes]
      if {$slack eq ""} continue
      set need [expr {$target - $slack}]
      set master [lindex $cells end-1]
      foreach {candidate delay} $cells {
        if {$delay >= $need} {
          set master $candidate
          break
        }
      }
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set cell [insert_buffer -buffer_cell $master -load_pins [list $pin_name] -location $location \
        -buffer_name macro_hold -net_name macro_hold]
      set_dont_touch [get_cells [$cell getName]]
      dict incr sizes $master
      incr inserted
    }
  }
  dict for {master count} $sizes { puts "clock: $count macro hold cells $master" }
  puts "clock: $inserted macro inputs with a hold cell"
  return $inserted
}

# Rising arrival at a pin, midway between early and late
proc arrival_at {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}
