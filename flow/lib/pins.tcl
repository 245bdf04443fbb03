# Pin plan

# Read the plan as a dict edge -> list of {order port layer}
proc read_pin_plan {plan_file} {
  set stream [open $plan_file]
  set header [split [string trim [gets $stream]] ,]
  if {$header ne {port edge order layer}} { error "$plan_file: unexpected header $header" }
  set plan {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] port edge order layer
    dict lappend plan $edge [list $order $port $layer]
  }
  close $stream
  dict for {edge pins} $plan { dict set plan $edge [lsort -integer -index 0 $pins] }
  return $plan
}

# Place one edge's pins in plan order, from x_start eastwards at a fixed pitch,
# each on a track of its layer and centred on the die edge.
proc place_pin_row {pins edge x_start pitch} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    lassign $pin order port layer_name
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridX]
    set track_start [expr {[lindex $tracks 0] / double($dbu)}]
    set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {4 * $track_pitch}]
    set wanted [expr {$x_start + $order * $pitch}]
    set x [expr {$track_start + round(($wanted - $track_start) / $track_pitch) * $track_pitch}]
    if {$edge eq "north"} {
      set y [expr {[$die yMax] / double($dbu) - $length / 2}]
    } else {
      set y [expr {[$die yMin] / double($dbu) + $length / 2}]
    }
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -pin_size [list $width $length]
  }
}
