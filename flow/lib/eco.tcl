# Timing ECO on a routed block

# Look up the macros and the clock tree of every register and macro, by the
# timer's instance names
proc load_endpoint_classes {} {
  set ::eco_macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set ::eco_macros [string map {\\ ""} [$inst getName]] 1 }
  }
  set ::eco_tree_of {}
  dict for {name output} [clock_mux_outputs] {
    foreach iterm [clock_sinks [$output getNet]] {
      dict set ::eco_tree_of [string map {\\ ""} [[$iterm getInst] getName]] $name
    }
  }
}

# Class of a path by its ends: into a macro, on a scan chain or the scan
# enable, at a port, between trees, or any other
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
  set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  if {$end_cell ne "" && [dict exists $::eco_macros $end_cell]} { return macro }
  if {[regexp {/(SI|SE)$} [get_full_name $end]] || [regexp {^scan_(en|in)} [get_full_name $start]]} { return scan }
  if {$start_cell eq "" || $end_cell eq ""} { return port }
  if {[dict exists $::eco_tree_of $start_cell] && [dict exists $::eco_tree_of $end_cell]
      && [dict get $::eco_tree_of $start_cell] ne [dict get $::eco_tree_of $end_cell]} {
    return crossing
  }
  return other
}

# Margin that an endpoint must keep: the macro margin at a macro pin
proc hold_margin_of {pin margin macro_margin} {
  if {![get_property $pin is_port] && [dict exists $::eco_macros [get_full_name [get_cells -of_objects $pin]]]} {
    return $macro_margin
  }
  return $margin
}

# Hold endpoints under their margin in the scenes, as {pin slack margin class}
# lists, worst first
proc hold_misses {scenes margin macro_margin} {
  set worst {}
  set limit [expr {max($margin, $macro_margin)}]
  foreach path [find_timing_paths -scenes $scenes -path_delay min -slack_max $limit \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[dict exists $worst $name] && [lindex [dict get $worst $name] 1] <= $slack} continue
    set target [hold_margin_of $pin $margin $macro_margin]
    if {$slack < $target} { dict set worst $name [list $name $slack $target [path_class $path]] }
  }
  lsort -real -index 1 [dict values $worst]
}

# Worst setup slack over the scenes
proc worst_setup {scenes} {
  set paths [find_timing_paths -scenes $scenes -path_delay max -group_path_count 1 -sort_by_slack]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}
}

# Count the misses of each class
proc miss_counts {misses} {
  set counts {}
  foreach miss $misses { dict incr counts [lindex $miss 3] }
  if {![dict size $counts]} { return none }
  join [lmap {class count} $counts { format "%s %d" $class $count }] ", "
}

# Master and placement of every instance, to tell new, resized and moved ones
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Lock the placed cells that the repair left as they were, so that
# legalization moves only new and resized cells. Returns the locked cells.
proc lock_unchanged {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {cells} {
  foreach inst $cells { $inst setPlacementStatus PLACED }
}

# Report what a pass added and changed against the snapshot, and return the
# signal nets of every new, resized or moved cell
proc report_changes {pass before} {
  set added {}
  set added_area 0.0
  set resized 0
  set resized_area 0.0
  set moved 0
  set nets {}
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
      dict incr added [$master getName]
      set added_area [expr {$added_area + [master_area $master]}]
    } else {
      lassign [dict get $before $name] old_master location orient
      if {$old_master ne [$master getName]} {
        incr resized
        set old [[ord::get_db] findMaster $old_master]
        set resized_area [expr {$resized_area + [master_area $master] - [master_area $old]}]
      } elseif {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      } else {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  set count [tcl::mathop::+ 0 {*}[dict values $added]]
  puts [format "eco: pass %d added %d cells, %.2f um2; resized %d cells, %+.2f um2; moved %d cells" \
    $pass $count $added_area $resized $resized_area $moved]
  dict for {master number} [lsort -stride 2 $added] { puts [format "eco: pass %d   %5d %s" $pass $number $master] }
  dict values $nets
}

# Put a hold cell in front of each macro pin that misses its margin, the
# smallest whose delay, given by cells as {master delay ...} in ascending
# order, covers the miss, else the largest
proc pad_macro_pins {misses cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  foreach miss $misses {
    lassign $miss name slack target class
    if {$class ne "macro"} continue
    set master [lindex $cells end-1]
    foreach {candidate delay} $cells {
      if {$delay >= $target - $slack} {
        set master $candidate
        break
      }
    }
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $master -load_pins [list $name] -location $location \
      -buffer_name eco_macro_hold -net_name eco_macro_hold
    incr padded
  }
  return $padded
}

# Hold at FF and setup at SS of each mode by class: endpoints timed, the
# worst slack, its margin and its endpoint. Returns the failures.
proc report_endpoint_classes {modes classes margin macro_margin} {
  set failures {}
  puts [format "%-6s %-5s %-9s %9s %10s %10s  %s" mode check class endpoints "slack (ps)" "margin" "worst endpoint"]
  foreach mode $modes {
    foreach {check scene side} [list hold ${mode}_fast min setup ${mode}_slow max] {
      set rows {}
      foreach class $classes { dict set rows $class [list 0 "" "" ""] }
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 10000000 \
          -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [path_class $path]
        set target [expr {$side eq "min" ? [hold_margin_of $pin $margin $macro_margin] : 0.0}]
        lassign [dict get $rows $class] count worst worst_margin worst_pin
        # Keep the endpoint that falls shortest of its own margin
        if {$worst eq "" || $slack - $target < $worst - $worst_margin} {
          set worst $slack
          set worst_margin $target
          set worst_pin [get_full_name $pin]
        }
        dict set rows $class [list [incr count] $worst $worst_margin $worst_pin]
      }
      dict for {class row} $rows {
        lassign $row count worst worst_margin worst_pin
        if {$count == 0} {
          puts [format "%-6s %-5s %-9s %9d %10s %10s  %s" $mode $check $class 0 - - -]
          continue
        }
        puts [format "%-6s %-5s %-9s %9d %10.1f %10.1f  %s" $mode $check $class $count $worst $worst_margin $worst_pin]
        if {$worst < $worst_margin} {
          lappend failures [format "%s %s %s slack %.1f ps under %.1f ps on %s" $mode $check $class $worst \
            $worst_margin $worst_pin]
        }
      }
    }
  }
  return $failures
}
