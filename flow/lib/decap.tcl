# Decoupling capacitance

# Cells of a clock tree below the given net: its buffers, inverters and
# clock gates, the leaf drivers of registers, and the registers it clocks
proc decap_tree {net} {
  set tree [clock_tree_cells $net]
  set leaves {}
  set sinks {}
  foreach iterm [dict get $tree sinks] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set sinks [$inst getName] $inst
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { dict set leaves [[$other getInst] getName] [$other getInst] }
    }
  }
  return [list buffers [dict get $tree buffers] leaves $leaves sinks $sinks]
}

# Free runs of sites in every row, as {row first end left right}, where left
# and right are the placed cells that bound the run, empty at a row's end
proc decap_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Map every placed cell onto the sites of the rows it covers
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $rows $y]} continue
      foreach row [dict get $rows $y] {
        set row_box [$row getBBox]
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        set pitch [$row getSpacing]
        set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $pitch)}]
        set last [expr {min([$row getSiteCount], ([$box xMax] - [$row_box xMin] + $pitch - 1) / $pitch)}]
        dict lappend taken $row [list $first $last $inst]
      }
    }
  }

  # Walk each row and collect the runs between cells
  set gaps {}
  foreach row [$block getRows] {
    set cursor 0
    set left ""
    set spans [expr {[dict exists $taken $row] ? [lsort -integer -index 0 [dict get $taken $row]] : {}}]
    foreach span $spans {
      lassign $span first last inst
      if {$first > $cursor} { lappend gaps [list $row $cursor $first $left $inst] }
      if {$last > $cursor} {
        set cursor $last
        set left $inst
      }
    }
    if {$cursor < [$row getSiteCount]} { lappend gaps [list $row $cursor [$row getSiteCount] $left ""] }
  }
  return $gaps
}

# Key of the square bin of the given size around a point in microns
proc decap_bin {x y size} {
  list [expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]
}

# Bins in which the cells whose names match the pattern hold at least the
# given share of the cell area, as a dict keyed by decap_bin
proc decap_area_bins {pattern size share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set own {}
  set all {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set key [decap_bin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $size]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    dict incr all $key $area
    if {[regexp $pattern [$inst getName]]} { dict incr own $key $area }
  }
  set bins {}
  dict for {key area} $own {
    if {$area >= $share * [dict get $all $key]} { dict set bins $key 1 }
  }
  return $bins
}

# Bins within the reach of any of the cells, as a dict keyed by decap_bin
proc decap_near_bins {cells reach size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bins {}
  foreach inst $cells {
    set box [$inst getBBox]
    lassign [decap_bin [expr {[$box xMin] / double($dbu) - $reach}] [expr {[$box yMin] / double($dbu) - $reach}] $size] i1 j1
    lassign [decap_bin [expr {[$box xMax] / double($dbu) + $reach}] [expr {[$box yMax] / double($dbu) + $reach}] $size] i2 j2
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} { dict set bins [list $i $j] 1 }
    }
  }
  return $bins
}

# Boxes in microns beside each macro's signal pins, reaching the given
# distance out from the edge that holds them
proc decap_pin_edges {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      if {![llength $pins]} {
        set pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $pins x1 y1 x2 y2
        set pins [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
    if {![llength $pins]} continue
    lassign $pins x1 y1 x2 y2
    set macro [$inst getBBox]
    set distance [dict create \
      west [expr {$x1 - [$macro xMin]}] east [expr {[$macro xMax] - $x2}] \
      south [expr {$y1 - [$macro yMin]}] north [expr {[$macro yMax] - $y2}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set out [expr {round($reach * $dbu)}]
    switch $edge {
      west  { set box [list [expr {[$macro xMin] - $out}] $y1 [$macro xMin] $y2] }
      east  { set box [list [$macro xMax] $y1 [expr {[$macro xMax] + $out}] $y2] }
      south { set box [list $x1 [expr {[$macro yMin] - $out}] $x2 [$macro yMin]] }
      north { set box [list $x1 [$macro yMax] $x2 [expr {[$macro yMax] + $out}]] }
    }
    lappend boxes [lmap value $box { expr {double($value) / $dbu} }]
    puts [format "decap: %s pins on its %s edge" [$inst getName] $edge]
  }
  return $boxes
}

# Point in microns inside any of the boxes
proc decap_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# Split a run of sites into {master sites} pairs, largest first
proc decap_split {sites masters} {
  set chosen {}
  foreach pair $masters {
    lassign $pair master width
    while {$sites >= $width} {
      lappend chosen $pair
      incr sites -$width
    }
  }
  return $chosen
}

# Area in um2 of the core cells whose masters match none of the patterns,
# and of those that match each pattern
proc decap_cell_area {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create logic 0.0]
  foreach pattern $patterns { dict set areas $pattern 0.0 }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind logic
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] || [string match $pattern [$master getName]]} {
        set kind $pattern
        break
      }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  return $areas
}

# Route globally as the route stage does, and return the overflow: the total
# of the congestion table, in tracks over the derated capacity
proc decap_overflow {label} {
  utl::redirectStringBegin
  set failed [catch {global_route -verbose} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$failed} { error "decap: global route $label failed: $message" }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output -> overflow]} {
    error "decap: no congestion total in the global route $label"
  }
  puts "decap: global route $label, overflow $overflow"
  return $overflow
}

# Sites to keep free beside a cell that bounds a run: wide beside scan flops,
# latches and clock tree cells, plain beside other logic, none beside taps,
# macros, spares, decap and a row's end
proc decap_keep {inst wide_cells plain wide} {
  if {$inst eq ""} { return 0 }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|DECAP|FILLER)} $name] ||
      [string match spare_* [$inst getName]]} {
    return 0
  }
  if {[regexp {^(SDFH|DLL)} $name] || [dict exists $wide_cells [$inst getName]]} { return $wide }
  return $plain
}

# Fill the free runs by the plan, and return count and area by region. A
# run goes to the first region whose test it meets. The cells are fixed, so
# that later legalization moves around them.
proc place_decap {plan masters wide_cells keep_plain keep_wide wide_regions run pause} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set widths {}
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "decap: no master $name" }
    lappend widths [list $master [expr {[$master getWidth] / [[$master getSite] getWidth]}]]
  }
  set smallest [lindex $widths end 1]
  set number {}
  set area {}
  foreach {region test} $plan {
    dict set number $region 0
    dict set area $region 0.0
  }

  foreach gap [decap_gaps] {
    lassign $gap row first end left right
    set pitch [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set y [[$row getBBox] yMin]
    set x [expr {($origin + ($first + $end) / 2.0 * $pitch) / $dbu}]
    set ym [expr {($y + [[$row getSite] getHeight] / 2.0) / $dbu}]

    # Take the first region whose test the run meets
    set region ""
    foreach {name test} $plan {
      if {[apply $test $x $ym $left $right]} {
        set region $name
        break
      }
    }
    if {$region eq ""} continue

    # Keep the reserve beside the bounding cells, and a pause after every
    # stretch of decap
    set plain [expr {$region in $wide_regions ? $keep_wide : $keep_plain}]
    set before [decap_keep $left $wide_cells $plain $keep_wide]
    set after [decap_keep $right $wide_cells $plain $keep_wide]
    set start [expr {$first + $before}]
    set stop [expr {$end - max($after, $pause - $before)}]
    while {$stop - $start >= $smallest} {
      set sites [expr {min($stop - $start, $run)}]
      foreach pair [decap_split $sites $widths] {
        lassign $pair master width
        set inst [odb::dbInst_create $block $master "decap_${region}_[dict get $number $region]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$origin + $start * $pitch}] $y
        $inst setPlacementStatus FIRM
        dict incr number $region
        dict set area $region [expr {[dict get $area $region] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr start $width
      }
      incr start $pause
    }
  }
  return [list $number $area]
}

# Share of the row sites of each bin of the given size that lie free in runs
# of at least the given length, as a dict keyed by decap_bin
proc decap_free_share {size shortest} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sites {}
  set free {}
  foreach row [[ord::get_db_block] getRows] {
    set pitch [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set y [expr {[[$row getBBox] yMin] / double($dbu)}]
    for {set site 0} {$site < [$row getSiteCount]} {incr site} {
      dict incr sites [decap_bin [expr {($origin + ($site + 0.5) * $pitch) / $dbu}] $y $size]
    }
  }
  foreach gap [decap_gaps] {
    lassign $gap row first end
    if {$end - $first < $shortest} continue
    set pitch [$row getSpacing]
    set origin [[$row getBBox] xMin]
    set y [expr {[[$row getBBox] yMin] / double($dbu)}]
    for {set site $first} {$site < $end} {incr site} {
      dict incr free [decap_bin [expr {($origin + ($site + 0.5) * $pitch) / $dbu}] $y $size]
    }
  }
  # Leave out bins that a macro or the core's edge cuts to under a quarter
  set full [expr {round($size * $dbu / [[lindex [[ord::get_db_block] getRows] 0] getSpacing]) *
    round($size * $dbu / [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight])}]
  set shares {}
  dict for {key count} $sites {
    if {$count < $full / 4} continue
    dict set shares $key [expr {([dict exists $free $key] ? [dict get $free $key] : 0) / double($count)}]
  }
  return $shares
}

# Compare the free shares of the bins that hold decap with those before it.
# Returns the least share after, its bin in microns, and the bins that fell
# under the target share, or under their own share before if that was less.
proc decap_reserve {before after size target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set filled {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match decap_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set filled [decap_bin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] $size] 1
  }
  set least 1.0
  set worst {}
  set short {}
  foreach key [dict keys $filled] {
    if {![dict exists $before $key]} continue
    set share [expr {[dict exists $after $key] ? [dict get $after $key] : 0.0}]
    if {$share < $least} {
      set least $share
      set worst [lmap index $key { format %.1f [expr {$index * $size}] }]
    }
    if {$share < min($target, [dict get $before $key])} { lappend short $key }
  }
  return [list $least $worst $short]
}
