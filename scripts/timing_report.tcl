# Timing summary for a run record

# Load the layout and time both modes at every corner
set check timing_report
set mode_sdcs [list func $::env(SDC) shift $::env(SHIFT_SDC)]
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source $flow_dir/lib/eco.tcl
load_endpoint_classes

# Name a path's ends as the timer does
proc path_ends {path} {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Setup and hold of each clock in each scene
puts "timing_report: setup and hold by clock, in ps"
puts [format "%-14s %-9s %10s %12s %9s %10s %12s" scene clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS"]
foreach mode {func shift} {
  set_mode $mode
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach corner {slow typical fast} {
    set scene ${mode}_$corner
    foreach clock $clocks {
      set row [list $scene $clock]
      foreach side {max min} {
        set paths [find_timing_paths -scenes $scene -path_group $clock -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
          lappend row - - -
          continue
        }
        set total 0.0
        set failing 0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        lappend row [get_property [lindex $paths 0] slack] $total $failing
      }
      if {[lindex $row 2] eq "-" && [lindex $row 5] eq "-"} continue
      lassign $row scene clock setup_wns setup_tns setup_failing hold_wns hold_tns
      puts [format "%-14s %-9s %10s %12s %9s %10s %12s" $scene $clock \
        [expr {$setup_wns eq "-" ? "-" : [format %.1f $setup_wns]}] \
        [expr {$setup_tns eq "-" ? "-" : [format %.1f $setup_tns]}] $setup_failing \
        [expr {$hold_wns eq "-" ? "-" : [format %.1f $hold_wns]}] \
        [expr {$hold_tns eq "-" ? "-" : [format %.1f $hold_tns]}]]
    }
  }
}

# Ten worst clk_core setup paths at SS, one per endpoint
puts ""
puts "timing_report: ten worst clk_core setup paths, func at SS"
puts [format "%8s %7s %8s  %-60s %s" "slack" "cells" "arrival" start end]
set_mode func
set paths [find_timing_paths -scenes func_slow -path_group clk_core -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "timing_report: FAIL, no clk_core setup path in func_slow"
  exit 1
}
foreach path $paths {
  lassign [path_ends $path] start end
  set cells [lsort -unique [lmap point [get_property $path points] {
    get_full_name [get_cells -quiet -of_objects [get_property $point pin]]
  }]]
  puts [format "%8.1f %7d %8.1f  %-60s %s" [get_property $path slack] [expr {[llength $cells] - 2}] \
    [get_property $path arrival] $start $end]
}

# Worst hold path of each class at FF, in each mode
puts ""
puts "timing_report: worst hold path of each class at FF"
puts [format "%-6s %-9s %8s  %-60s %s" mode class slack start end]
foreach mode {func shift} {
  set_mode $mode
  set worst {}
  foreach path [find_timing_paths -scenes ${mode}_fast -path_delay min -group_path_count 10000000 \
      -endpoint_path_count 1] {
    set class [path_class $path]
    set slack [get_property $path slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack {*}[path_ends $path]]
    }
  }
  foreach class {crossing macro port scan other} {
    if {![dict exists $worst $class]} {
      puts [format "%-6s %-9s %8s  %s" $mode $class - "none timed"]
      continue
    }
    lassign [dict get $worst $class] slack start end
    puts [format "%-6s %-9s %8.1f  %-60s %s" $mode $class $slack $start $end]
  }
}
# Worst setup at SS and hold at FF through each net that the metal-only ECO
# connects, in both modes. A net that the layout lacks is one that the ECO
# creates.
puts ""
puts "timing_report: worst paths through the nets of the ECO file [file tail $::env(ECO_FILE)]"
puts [format "%-28s %-6s %-5s %8s  %-60s %s" net mode check slack start end]
set eco_nets {}
set file [open $::env(ECO_FILE)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "connect"} { lappend eco_nets [lindex $line 3] }
}
close $file
foreach name [lsort -unique $eco_nets] {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    puts [format "%-28s %s" $name "not in this layout"]
    continue
  }
  foreach mode {func shift} {
    set_mode $mode
    foreach {check scene side} [list setup ${mode}_slow max hold ${mode}_fast min] {
      set paths [find_timing_paths -through $net -scenes $scene -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        puts [format "%-28s %-6s %-5s %8s  %s" $name $mode $check - "no timed path"]
        continue
      }
      lassign [path_ends [lindex $paths 0]] start end
      puts [format "%-28s %-6s %-5s %8.1f  %-60s %s" $name $mode $check [get_property [lindex $paths 0] slack] \
        $start $end]
    }
  }
}

# Look for paths between clk_fh and clk_smp, which no constraint bounds
puts ""
puts "timing_report: paths between clk_fh and clk_smp, func"
set_mode func
set scenes {func_slow func_typical func_fast}
set joins {}
set counts {}
foreach {from to} {clk_fh clk_smp clk_smp clk_fh} {
  set found {}
  foreach {side kind} {max setup min hold} {
    dict set found $kind 0
    foreach scene $scenes {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes $scene -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      dict incr found $kind [llength $paths]
      foreach path $paths { lappend joins [list $scene $kind {*}[path_ends $path]] }
    }
  }
  lappend counts "$from to $to [dict get $found setup] setup and [dict get $found hold] hold"
}
puts "timing_report: [join $counts {, }] paths in [join $scenes {, }]"
if {[llength $joins]} {
  foreach entry [lrange $joins 0 9] { puts "timing_report: [join $entry { }]" }
  puts "timing_report: FAIL, [llength $joins] paths join clk_fh and clk_smp, which no constraint bounds"
  exit 1
}
puts "timing_report: PASS, no path between clk_fh and clk_smp in either direction"
