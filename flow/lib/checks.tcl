# Stage checks

# Read an SDC and stop on any warning that it raises, such as an object that
# matches nothing, because such a constraint silently does nothing
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} { error "constraints: $message" }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $output]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings in [file tail $file], the first: [lindex $warnings 0]"
  }
  puts "constraints: [file tail $file] read without warnings"
}

# Stop on unconstrained endpoints, unclocked registers, clocks that meet,
# outputs without a delay and loops
proc check_constraints {} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay -loops \
    -generated_clocks]
  if {!$clean} { error "constraints: check_setup found the faults listed above" }
  puts "constraints: every endpoint is constrained"
}

# Stop on a macro that is not fixed, lies outside the core, is rotated or
# overlaps another
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni $orientations} { lappend faults "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
  }
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  foreach fault $faults { puts "macros: $fault" }
  if {[llength $faults]} { error "macros: [llength $faults] faults" }
  puts "macros: [llength $macros] fixed inside the core, none overlapping"
}

# Stop on a supply pin that is not on its supply net, and on a grid that is
# not in one piece
proc check_supplies {power ground stage} {
  set block [ord::get_db_block]
  set expected [dict create POWER $power GROUND $ground]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $expected $type]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $expected $type]} {
        if {[incr faults] <= 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $expected $type]"
        }
      }
    }
  }
  if {$faults} { error "supplies: $faults supply pins off their nets" }
  foreach net [list $power $ground] {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin is connected"
}
