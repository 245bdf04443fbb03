# Blowhole-DUC spare list

source [file join [file dirname [info script]] handoff_layout.tcl]
source $lib_dir/scan.tcl
source $lib_dir/clock.tcl
source $lib_dir/spares.tcl

set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Function of a master, from its name without drive and flavour
proc master_kind {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?[0-9]+[a-z]*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind]} {
    return [string tolower [$master getName]]
  }
  string tolower $kind
}

# Clock of the tree that a clock net belongs to, or nothing
proc clock_domain {net} {
  if {[catch {clock_domain_of $net ::domain_cache} domain]} { return "" }
  return clk_$domain
}

# Find the spares and the tie cells of their clusters
set names [lmap inst [spare_insts] { $inst getName }]
if {![llength $names]} { fail "the layout has no spare cells (spare_*)" }
set spare_names {}
foreach name $names { dict set spare_names $name 1 }
set spares [lmap name [lsort -dictionary $names] { $block findInst $name }]

set faults {}

# Index the rows by their lower edge
set rows {}
foreach row [$block getRows] {
  dict lappend rows [lindex [$row getOrigin] 1] $row
}

# Check that each spare is placed on a site of a row, turned as the row allows
set row_orients {R0 {R0 MY} MX {MX R180} MY {MY R0} R180 {R180 MX}}
set spare_boxes {}
foreach inst $spares {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM FIXED LOCKED}} {
    lappend faults "$name is not placed ($status)"
    continue
  }
  set box [$inst getBBox]
  set on_site 0
  foreach row [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
    set row_x [lindex [$row getOrigin] 0]
    set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
    if {[$box xMin] < $row_x || [$box xMax] > $row_end} continue
    if {([$box xMin] - $row_x) % [$row getSpacing] != 0} continue
    if {[$box yMax] - [$box yMin] != [[$row getSite] getHeight]} continue
    if {[$inst getOrient] ni [dict get $row_orients [$row getOrient]]} continue
    set on_site 1
  }
  if {!$on_site} {
    set where [format "%.3f %.3f %s" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
    lappend faults "$name is [string map {FIRM FIXED} $status] off the sites of the rows ($where)"
  }
  dict lappend spare_boxes [$box yMin] [list $inst [$box xMin] [$box xMax]]
}

# Look for any cell that overlaps a spare
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict for {y placed} $spare_boxes {
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    foreach entry $placed {
      lassign $entry spare x_min x_max
      if {$spare eq $inst || ([dict exists $spare_names [$inst getName]] && [$inst getName] < [$spare getName])} continue
      if {[$box xMin] < $x_max && [$box xMax] > $x_min} {
        lappend faults "[$spare getName] overlaps [$inst getName]"
      }
    }
  }
}

# Take the spares that the layout uses by name. Every other spare must stay
# tied and unloaded.
set used_names [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
foreach name $used_names {
  if {![dict exists $spare_names $name]} { lappend faults "$name is listed as used, and the layout has no such spare" }
}

# Read the name, the clock and the inputs' ties of every spare
set clusters {}
set domains {}
set kinds {}
set lines {}
foreach inst $spares {
  set name [$inst getName]
  set master [$inst getMaster]
  set kind [master_kind $master]
  if {[regexp {^spare_(regs|ingress|reset|core)_([0-9]{2})_(tielo|tiehi)$} $name -> region cluster named_kind]} {
    set tie 1
  } elseif {[regexp {^spare_(regs|ingress|reset|core)_([0-9]{2})_([a-z][a-z0-9]*)_[0-9]+$} $name -> region cluster named_kind]} {
    set tie 0
  } else {
    lappend faults "$name does not follow spare_<region>_<NN>_<kind>_<i> or spare_<region>_<NN>_tielo/tiehi"
    continue
  }
  if {![string match $named_kind* $kind]} { lappend faults "$name is named $named_kind and is a [$master getName]" }
  if {$tie && $kind ni {tielo tiehi}} { lappend faults "$name is no tie cell" }
  dict incr clusters ${region}_$cluster
  dict incr kinds $kind
  set used [expr {$name in $used_names}]
  if {$used && $tie} { lappend faults "$name is listed as used, and a tie cell serves its cluster alone" }

  set clock_net ""
  set domain ""
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin=[expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$tie} continue
      set loads {}
      if {$net ne "NULL"} {
        set loads [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : [$other getName]} }]
        lappend loads {*}[lmap bterm [$net getBTerms] { $bterm getName }]
      }
      if {$used && ![llength $loads]} {
        lappend faults "$name/$pin is listed as used and drives no load"
      } elseif {!$used && [llength $loads]} {
        lappend faults "$name/$pin drives [llength $loads] loads on [$net getName] ([lindex $loads 0])"
      }
      continue
    }
    if {![$iterm isInputSignal]} continue
    if {$net eq "NULL"} {
      lappend faults "$name/$pin is not connected"
      continue
    }

    # Name the clock domain of a flop from the clock mux that heads its tree
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set domain [clock_domain $net]
      if {$domain eq ""} {
        lappend faults "$name/$pin is on [$net getName], which no clock tree drives"
      } else {
        set clock_net [$net getName]
        dict incr domains $domain
      }
      continue
    }

    set driver [net_driver $net]
    set tied [expr {$driver ne "" && [master_kind [[$driver getInst] getMaster]] in {tielo tiehi}
      && ![llength [$net getBTerms]]}]
    if {!$used && !$tied} {
      lappend faults "$name/$pin is on [$net getName], which no tie cell drives"
    }
    lappend inputs $pin=[$net getName]
  }

  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s,%s,%s,%s,%s" $name [$master getName] $kind \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient] [string map {FIRM FIXED} [$inst getPlacementStatus]] $region $cluster \
    $clock_net $domain [join $inputs " "] [join $outputs " "] [expr {$used ? "used" : "spare"}]]
}

# Write the list
set csv $handoff/${design}_spares.csv
set stream [open $csv w]
puts $stream "instance,master,kind,x,y,orientation,status,region,cluster,clock_net,domain,inputs,outputs,use"
puts $stream [join $lines \n]
close $stream
puts "handoff: wrote [file tail $csv], [llength $lines] spares"

foreach fault [lrange $faults 0 19] { puts "handoff: $fault" }
if {[llength $faults]} { fail "[llength $faults] faults in the spares of [file tail $csv]" }
set counts [lmap {kind count} [lsort -stride 2 $kinds] { string cat "$count $kind" }]
puts "handoff: [llength $spares] spares in [dict size $clusters] clusters: [join $counts {, }]"
set counts [lmap {domain count} [lsort -stride 2 $domains] { string cat "$count on $domain" }]
puts "handoff: spare flops [expr {[llength $counts] ? [join $counts {, }] : {none}}]"
puts "handoff: [llength $used_names] used ([expr {[llength $used_names] ? [join $used_names {, }] : {none}}]),\
  every other spare with its inputs tied apart from clocks and no output loaded"
