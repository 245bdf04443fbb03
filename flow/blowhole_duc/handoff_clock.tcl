# Blowhole-DUC clock and port figures

source [file join [file dirname [info script]] handoff_read.tcl]
source [file join [file dirname $block_dir] lib clock.tcl]

# Time both modes with this corner's extracted wires and the sign-off constraints
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_$suffix -mode $mode -liberty $corner_libraries
}
read_spef $handoff/${design}_$suffix.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# Measure each tree from its clock pin, in func on its own clock and in shift on scan_clk
set lines [list "" "$corner, with the wires extracted for $corner and the sign-off constraints" "" \
  "Insertion delay from the clock pin to the sinks of each tree (ps)" \
  [format "%-6s %-9s %-5s %6s %8s %8s %8s" mode clock tree sinks min mean max]]
foreach mode {func shift} {
  dict for {name output} [clock_mux_outputs] {
    set clock [expr {$mode eq "func" ? "clk_$name" : "scan_clk"}]
    set times {}
    foreach iterm [clock_sinks [$output getNet]] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set time [arrival_at $pin ${mode}_$suffix $clock]
      if {$time eq ""} { fail "no arrival of $clock at [get_full_name $pin] in $mode" }
      lappend times $time
    }
    if {![llength $times]} { fail "the $name tree has no sinks" }
    set line [format "%-6s %-9s %-5s %6d %8.1f %8.1f %8.1f" $mode $clock $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
    lappend lines $line
    puts "handoff: $corner $line"
  }
}

# Worst hold slack of a mode's paths from or to some ports, as {port slack}
proc worst_hold {mode side ports} {
  set paths [find_timing_paths $side $ports -path_delay min -scenes ${mode}_$::suffix \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  set point [get_property $path [expr {$side eq "-from" ? "startpoint" : "endpoint"}]]
  list [get_full_name $point] [get_property $path slack]
}

# Measure the hold margin at each group of ports, at the fast corner only
if {$corner eq "FF"} {
  lappend lines "" "Worst hold slack at the ports (ps)" \
    [format "%-6s %-9s %-20s %8s %-20s %8s" mode group "from input" slack "to output" slack]
  foreach mode {func shift} {
    foreach group {fh_ ifft_tx_ ifft_rx_ dac_ cfg_ scan_} {
      set row [list $mode $group]
      foreach {side direction} {-from input -to output} {
        set ports [get_ports -quiet $group* -filter "direction == $direction"]
        set worst [expr {[llength $ports] ? [worst_hold $mode $side $ports] : {}}]
        if {[llength $worst]} {
          lappend row [lindex $worst 0] [format %.1f [lindex $worst 1]]
        } elseif {![llength $ports]} {
          lappend row "no ${direction}s" -
        } elseif {$mode eq "func" && $group eq "scan_"} {
          lappend row "constant in func" -
        } else {
          fail "no timed hold path $side the ${group} ${direction}s in $mode"
        }
      }
      set line [format "%-6s %-9s %-20s %8s %-20s %8s" {*}$row]
      lappend lines $line
      puts "handoff: $corner $line"
    }
  }
}

# Write this corner's part of the report
set report $handoff/${design}_clocks_$suffix.rpt
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts "handoff: wrote [file tail $report]"
