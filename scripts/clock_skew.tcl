# Clock skew and insertion delay

set skew_limit 80.0
set insertion_limit {core 350.0 smp 350.0}

# Load the layout and time it in func mode at each corner
set check clock_skew
set mode_sdcs [list func $::env(SDC)]
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# Measure every tree over all of its sinks, macro clock pins included
set failures {}
puts [format "%-6s %-8s %6s %7s %7s %7s %7s %8s %8s" tree scene sinks macros "min" "mean" "max" skew "macro"]
dict for {name output} [clock_mux_outputs] {
  set clock clk_$name
  set root_loads [lmap iterm [[$output getNet] getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
  set sinks [clock_sinks [$output getNet]]
  if {[llength $sinks] == 0 || [llength $sinks] == [llength $root_loads]} {
    lappend failures "$clock has no tree below its mux"
    continue
  }
  foreach scene {func_slow func_typical func_fast} {
    set times {}
    set macro_times {}
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set time [arrival_at $pin $scene $clock]
      if {$time eq ""} {
        lappend failures "$clock: no arrival at [get_full_name $pin] in $scene"
        continue
      }
      lappend times $time
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_times $time }
    }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set macro_span [expr {[llength $macro_times] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "-"}]
    set skew [expr {$high - $low}]
    puts [format "%-6s %-8s %6d %7d %7.1f %7.1f %7.1f %8.1f %8s" $name [string range $scene 5 end] \
      [llength $times] [llength $macro_times] $low $mean $high $skew $macro_span]
    if {$scene eq "func_slow"} {
      if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps over %.0f ps at SS" $clock $skew $skew_limit] }
      if {[dict exists $insertion_limit $name] && $high > [dict get $insertion_limit $name]} {
        lappend failures [format "%s insertion %.1f ps over %.0f ps at SS" $clock $high [dict get $insertion_limit $name]]
      }
    }
  }
}

foreach failure $failures { puts "clock_skew: $failure" }
if {[llength $failures]} {
  puts "clock_skew: FAIL"
  exit 1
}
puts "clock_skew: PASS"
