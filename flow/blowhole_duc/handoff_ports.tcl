# Blowhole-DUC port timing of the block, with the sign-off constraints

source [file join [file dirname [info script]] handoff_read.tcl]
source [file join [file dirname $block_dir] lib checks.tcl]
source [file join $block_dir handoff_timing.tcl]

set mode $::env(MODE)
set table $::env(PORT_TABLE)
read_spef $handoff/${design}_$suffix.spef
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set elsewhere [apply_port_environment]

set lines [list "# Port timing of $design in $mode at $corner, routed with the wires extracted for $corner" \
  "# clock NAME MEAN_ARRIVAL, port NAME DIRECTION SETUP_SLACK HOLD_SLACK (ps)"]
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  if {$mean <= 0} { fail "no mean arrival of [get_name $clock] inside the block" }
  lappend lines [format "clock %s %.3f" [get_name $clock] $mean]
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}
set ports [port_lines $supplies]
set timed [llength [lsearch -all -inline -not -regexp $ports { - -$}]]
lappend lines {*}$ports
if {$timed == 0} { fail "no port of $design is timed in $mode" }

# The text of report_dcalc for one arc
proc report_dcalc_text {from to side} {
  utl::redirectStringBegin
  report_dcalc -from $from -to $to {*}[expr {$side eq "min" ? "-min" : ""}]
  utl::redirectStringEnd
}

# Arrival of a path at one of its pins
proc arrival_at_point {path pin} {
  set name [get_full_name $pin]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $name} { return [get_property $point arrival] }
  }
  fail "the path does not pass $name"
}

# The fall of a reset pin reaches some outputs through the clear arc of a
# reset synchronizer, which the timer does not follow. Add up the pin to the
# register's clear, the register's arc and its output to the port, at this
# layout's drive and loads. Hold is not timed from the reset pins, so the
# timer keeps no early arrival there: the early time of the first part is
# its late time taken from the late to the early derate.
if {$mode eq "func" && !$elsewhere} {
  set derate {max 1.05 min 0.95}
  foreach reset [get_ports rst_*_n] {
    set arcs {}
    foreach pin [get_pins */RESETN] {
      set arrival [get_property $pin arrival_max_fall]
      if {$arrival eq "INF" || $arrival eq "-INF"} continue
      set late [expr {$arrival - [get_property $reset arrival_max_fall]}]
      if {![llength [find_timing_paths -from $reset -to $pin -path_delay max -group_path_count 1 -unconstrained]]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      set output [get_pins $cell/QN]
      foreach side {max min} {
        set to_clear [expr {$late * [dict get $derate $side] / 1.05}]
        set text [report_dcalc_text $pin $output $side]
        if {![regexp {Delay = ([-\d.]+)} $text -> arc]} { fail "no delay of the clear arc of $cell" }
        set arc [expr {$arc * [dict get $derate $side]}]
        foreach port [get_ports * -filter "direction == output"] {
          foreach onward [find_timing_paths -rise_through $output -fall_to $port -path_delay $side -unconstrained \
              -group_path_count 1] {
            set from_register [expr {[get_property $onward arrival] - [arrival_at_point $onward $output]}]
            set total [expr {$to_clear + $arc + $from_register}]
            set key [list [get_full_name $reset] [get_full_name $port] $side]
            if {![dict exists $arcs $key] || ($side eq "max" ? $total > [dict get $arcs $key] : $total < [dict get $arcs $key])} {
              dict set arcs $key $total
            }
          }
        }
      }
    }
    if {![dict size $arcs]} { fail "[get_full_name $reset] reaches no output through a clear arc" }
    dict for {key total} $arcs { lappend lines [format "reset %s %s %s %.3f" {*}$key $total] }
  }
}

set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts "handoff: wrote [file tail $table], $timed timed ports"
