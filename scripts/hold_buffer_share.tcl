# Hold-buffer share by class

set share_limit 8.0
set classes {crossing macro port scan other}

# Load the layout and time both modes at every corner
set check hold_buffer_share
set mode_sdcs [list func $::env(SDC) shift $::env(SHIFT_SDC)]
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source $flow_dir/lib/spares.tcl

# Find the spare cells, which serve no function until a fix takes them. A
# spare in use drives a cell other than a spare, or a port, and counts as a
# standard cell. One that reads a single signal serves as a buffer or delay
# and counts as a hold buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
set delay_spares {}
set used_count 0
set spare_area 0.0
foreach inst [spare_insts] {
  set master [$inst getMaster]
  set inputs {}
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]]} { set used 1 }
      foreach load [$net getITerms] {
        if {![is_spare [$load getInst]]} { set used 1 }
      }
    } elseif {[$iterm isInputSignal] && ![regexp {^spare_.*_(low|high)$} [$net getName]]} {
      lappend inputs [$net getName]
    }
  }
  if {$used} {
    incr used_count
    if {[llength [lsort -unique $inputs]] == 1} { dict set delay_spares [$inst getName] [lindex $inputs 0] }
    continue
  }
  dict set spares [$inst getName] 1
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "hold_buffer_share: %d unused spare cells of %.1f um2 left out, %d in use, %d of them as buffers" \
  [dict size $spares] $spare_area $used_count [dict size $delay_spares]]

# Standard-cell area without fill, taps, decaps and spares, and the hold
# buffers in it: hold cells, and the buffers that hold repair names hold<N>
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [dict exists $spares [$inst getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^HB[1-4]xp67_} [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]
      || [dict exists $delay_spares [$inst getName]]} {
    dict set hold_buffers [$inst getName] $area
  }
}
if {$cell_area == 0.0} {
  puts "hold_buffer_share: FAIL, no standard cells in $::env(DEF)"
  exit 1
}
puts [format "hold_buffer_share: %d hold buffers in %.1f um2 of standard cells" [dict size $hold_buffers] $cell_area]

# Tree of every register and macro, by the timer's name of the instance
set tree_of {}
dict for {name output} [clock_mux_outputs] {
  foreach iterm [clock_sinks [$output getNet]] {
    dict set tree_of [string map {\\ ""} [[$iterm getInst] getName]] $name
  }
}

# Class of the worst hold path through a buffer: into a macro, on a scan
# chain or scan enable, at a port, between trees, or any other
proc hold_class {buffer scenes} {
  global tree_of
  set input [lindex [lmap iterm [[[ord::get_db_block] findInst $buffer] getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getMTerm] getName] : [continue]}
  }] 0]
  set paths [find_timing_paths -through [get_pins $buffer/$input] -path_delay min -scenes $scenes \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return [list none ""] }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
  set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
  if {$end_cell ne "" && [[[[ord::get_db_block] findInst $end_cell] getMaster] isBlock]} {
    return [list macro $slack]
  }
  if {[regexp {/(SI|SE)$} $end_name] || [regexp {^scan_(en|in)} $start_name]} {
    return [list scan $slack]
  }
  if {$start_cell eq "" || $end_cell eq ""} {
    return [list port $slack]
  }
  if {[dict exists $tree_of $start_cell] && [dict exists $tree_of $end_cell]
      && [dict get $tree_of $start_cell] ne [dict get $tree_of $end_cell]} {
    return [list crossing $slack]
  }
  return [list other $slack]
}

# Classify each buffer in each mode, and overall by the mode with less slack
set modes {func shift}
set area_by {}
set count_by {}
foreach key [concat $modes overall] {
  foreach class [concat $classes none] {
    dict set area_by $key $class 0.0
    dict set count_by $key $class 0
  }
}
dict for {buffer area} $hold_buffers {
  set best {none ""}
  foreach mode $modes {
    set found [hold_class $buffer [list ${mode}_slow ${mode}_typical ${mode}_fast]]
    lassign $found class slack
    dict set area_by $mode $class [expr {[dict get $area_by $mode $class] + $area}]
    dict set count_by $mode $class [expr {[dict get $count_by $mode $class] + 1}]
    if {$class ne "none" && ([lindex $best 1] eq "" || $slack < [lindex $best 1])} { set best $found }
  }
  set class [lindex $best 0]
  dict set area_by overall $class [expr {[dict get $area_by overall $class] + $area}]
  dict set count_by overall $class [expr {[dict get $count_by overall $class] + 1}]
}

# Report the share of standard-cell area
puts [format "%-10s %-9s %7s %10s %8s" mode class buffers "area (um2)" "share"]
set total_area 0.0
foreach key [concat $modes overall] {
  foreach class [concat $classes none] {
    set area [dict get $area_by $key $class]
    puts [format "%-10s %-9s %7d %10.2f %7.2f%%" $key $class [dict get $count_by $key $class] $area \
      [expr {100.0 * $area / $cell_area}]]
    if {$key eq "overall"} { set total_area [expr {$total_area + $area}] }
  }
}
set share [expr {100.0 * $total_area / $cell_area}]
puts [format "hold_buffer_share: total %.2f%% of standard-cell area (limit under %.1f%%)" $share $share_limit]
if {$share >= $share_limit} {
  puts "hold_buffer_share: FAIL"
  exit 1
}
puts "hold_buffer_share: PASS"
