# Blowhole-DUC pin plan as built

source [file join [file dirname [info script]] handoff_layout.tcl]
source $lib_dir/pins.tcl
set plan_file $::env(PIN_PLAN)

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Find the edge, centre, layer and width of each signal port's shape on the edge
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} {
        set found [list north $x $y $layer [expr {[$box getDX] / $dbu}]]
      } elseif {[$box yMin] == [$die yMin]} {
        set found [list south $x $y $layer [expr {[$box getDX] / $dbu}]]
      } elseif {[$box xMin] == [$die xMin]} {
        set found [list west $x $y $layer [expr {[$box getDY] / $dbu}]]
      } elseif {[$box xMax] == [$die xMax]} {
        set found [list east $x $y $layer [expr {[$box getDY] / $dbu}]]
      }
    }
  }
  if {![llength $found]} { fail "$port has no shape on the die edge" }
  dict set placed $port $found
}

# Number the pins of each edge west to east, or south to north
set rows {}
foreach edge {north south west east} {
  set index [expr {$edge in {north south} ? 2 : 3}]
  set pins [lmap {port shape} $placed { expr {[lindex $shape 0] eq $edge ? [list $port {*}$shape] : [continue]} }]
  set order 0
  foreach pin [lsort -real -index $index $pins] {
    lassign $pin port side x y layer width
    dict set placed $port [list $edge $order $layer]
    lappend rows [format "%s,%s,%d,%.3f,%.3f,%s,%.3f" $port $edge $order $x $y $layer $width]
    incr order
  }
}

# Write the plan as built
set csv $handoff/${design}_pins.csv
set stream [open $csv w]
puts $stream "port,edge,order,x,y,layer,width"
puts $stream [join $rows \n]
close $stream
puts "handoff: wrote [file tail $csv], [llength $rows] ports"

# Compare it with the plan
set planned {}
dict for {edge pins} [read_pin_plan $plan_file] {
  foreach pin $pins {
    lassign $pin order port layer
    dict set planned $port [list $edge $order $layer]
  }
}
set differ {}
dict for {port plan} $planned {
  if {![dict exists $placed $port]} {
    lappend differ "$port is planned ([join $plan { }]) and not placed"
  } elseif {[dict get $placed $port] ne $plan} {
    lappend differ "$port is planned ([join $plan { }]) and placed ([join [dict get $placed $port] { }])"
  }
}
dict for {port built} $placed {
  if {![dict exists $planned $port]} { lappend differ "$port is placed ([join $built { }]) and not planned" }
}
foreach line [lrange $differ 0 9] { puts "handoff: $line" }
if {[llength $differ]} {
  fail "[llength $differ] ports differ in edge, order or layer from [file tail $plan_file]"
}
puts "handoff: [file tail $csv] matches [file tail $plan_file] in edge, order and layer of all [dict size $placed] ports"
