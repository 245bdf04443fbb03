# Spare cells

# Region of an instance name, the first in the plan whose patterns match it
proc spare_region_of {name regions} {
  foreach {region patterns} $regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $region }
    }
  }
  return core
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Spare cells of the database, the ties of their clusters included
proc spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] { expr {[is_spare $inst] ? $inst : [continue]} }
}

# Registers of the design, spares left out, as {inst x y region} in microns
proc spare_registers {pattern regions} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set name [$inst getName]
    lappend registers [list $inst {*}[inst_centre $inst] [spare_region_of $name $regions]]
  }
  return $registers
}

# Most frequent entry of a list
proc most_common {items} {
  set counts {}
  foreach item $items { dict incr counts $item }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# Cluster targets on a grid of the pitch over the core. A square of half the
# pitch that holds at least dense_count registers of the named regions gets a
# cluster at their centre; the other registers of each grid square share one.
# Returns {x y region registers} lists.
proc plan_spare_targets {registers pitch dense_count} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {[$core xMin] / double($dbu)}]
  set bottom [expr {[$core yMin] / double($dbu)}]
  set half [expr {$pitch / 2.0}]

  set squares {}
  foreach register $registers {
    lassign $register inst x y region
    set square [list [expr {int(floor(($x - $left) / $pitch))}] [expr {int(floor(($y - $bottom) / $pitch))}]]
    set quarter [list [expr {int(floor(($x - $left) / $half))}] [expr {int(floor(($y - $bottom) / $half))}]]
    dict lappend squares $square [list $quarter $register]
  }

  set targets {}
  foreach square [lsort -dictionary [dict keys $squares]] {
    set quarters {}
    foreach entry [dict get $squares $square] { dict lappend quarters [lindex $entry 0] [lindex $entry 1] }
    set rest {}
    foreach quarter [lsort -dictionary [dict keys $quarters]] {
      set members [dict get $quarters $quarter]
      set dense [lmap register $members { expr {[lindex $register 3] ne "core" ? $register : [continue]} }]
      if {[llength $dense] >= $dense_count} {
        lappend targets [spare_target $dense]
        lappend rest {*}[lmap register $members { expr {[lindex $register 3] eq "core" ? $register : [continue]} }]
      } else {
        lappend rest {*}$members
      }
    }
    if {[llength $rest]} { lappend targets [spare_target $rest] }
  }
  return $targets
}

# Target at the centre of the registers, named after their most common region
proc spare_target {registers} {
  set count [llength $registers]
  set x [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 2 }]] / $count}]
  list $x $y [most_common [lmap register $registers { lindex $register 3 }]] $registers
}

# Remove the interval from a sorted list of free {x1 x2} intervals
proc subtract_interval {free x1 x2} {
  set result {}
  foreach interval $free {
    lassign $interval a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend result $interval
      continue
    }
    if {$a < $x1} { lappend result [list $a $x1] }
    if {$x2 < $b} { lappend result [list $x2 $b] }
  }
  return $result
}

# Free stretches of every row in database units, as a dict by row bottom of
# {orient origin site height intervals}. Fixed cells and the keep-out boxes,
# given as {x1 y1 x2 y2} in database units, are taken out.
proc spare_free_rows {keepouts} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      lassign [$row getOrigin] origin
      dict set rows $y [dict create orient [$row getOrient] origin $origin \
        site [[$row getSite] getWidth] height [$box dy] intervals {}]
    }
    dict with rows $y { lappend intervals [list [$box xMin] [$box xMax]] }
  }
  foreach y [dict keys $rows] {
    dict with rows $y { set intervals [lsort -integer -index 0 $intervals] }
  }

  set blocks $keepouts
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box $blocks { set rows [spare_block_rows $rows $box] }
  return $rows
}

# Take a box out of the rows that it overlaps
proc spare_block_rows {rows box} {
  lassign $box x1 y1 x2 y2
  dict for {y row} $rows {
    if {$y >= $y2 || $y + [dict get $row height] <= $y1} continue
    dict set rows $y intervals [subtract_interval [dict get $row intervals] $x1 $x2]
  }
  return $rows
}

# Keep-out boxes in database units: the port band's region and a strip of the
# given depth along every macro edge that carries signal pins
proc spare_keepouts {band_region pin_depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  set region [$block findRegion $band_region]
  if {$region eq "NULL"} { error "spares: no region $band_region" }
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set depth [expr {round($pin_depth * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $pins]} continue
    set x1 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
    set y1 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    set x2 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
    set y2 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
    lappend keepouts [list [expr {$x1 - $depth}] [expr {$y1 - $depth}] [expr {$x2 + $depth}] [expr {$y2 + $depth}]]
  }
  return $keepouts
}

# Split the cells of a cluster over the rows, widest first onto the row with
# the least width so far. The ties go first into the middle row. Returns one
# list of masters a row.
proc spare_row_layout {ties cells row_count} {
  set rows [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0]
  set middle [expr {$row_count / 2}]
  foreach master $ties {
    lset rows $middle [list {*}[lindex $rows $middle] $master]
    lset widths $middle [expr {[lindex $widths $middle] + [$master getWidth]}]
  }
  foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $cells] {
    set index [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $index [list {*}[lindex $rows $index] $master]
    lset widths $index [expr {[lindex $widths $index] + [$master getWidth]}]
  }
  return $rows
}

# Intersect two sorted lists of {x1 x2} intervals
proc intersect_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x1 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x2 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 <= $x2} { lappend result [list $x1 $x2] }
    }
  }
  return $result
}

# Lower left corner {x y cost} of the free spot nearest to the target for rows
# of the given widths stacked on consecutive rows, all in database units, or
# nothing
proc find_spare_spot {rows widths x y} {
  set best ""
  set row_ys [lsort -integer [dict keys $rows]]
  set count [llength $widths]
  set span [tcl::mathfunc::max {*}$widths]
  foreach start $row_ys {
    set height [dict get $rows $start height]
    set allowed {{-1e18 1e18}}
    for {set index 0} {$index < $count} {incr index} {
      set row_y [expr {$start + $index * $height}]
      if {![dict exists $rows $row_y]} {
        set allowed {}
        break
      }
      set width [lindex $widths $index]
      set fits [lmap interval [dict get $rows $row_y intervals] {
        lassign $interval a b
        expr {$b - $a >= $width ? [list $a [expr {$b - $width}]] : [continue]}
      }]
      set allowed [intersect_intervals $allowed $fits]
      if {![llength $allowed]} break
    }
    if {![llength $allowed]} continue
    set dy [expr {abs($start + $count * $height / 2.0 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 2]} continue
    set origin [dict get $rows $start origin]
    set site [dict get $rows $start site]
    set wanted [expr {$x - $span / 2.0}]
    foreach interval $allowed {
      lassign $interval low high
      set left [expr {$origin + round((min(max($wanted, $low), $high) - $origin) / double($site)) * $site}]
      if {$left < $low} { incr left $site }
      if {$left > $high} { incr left -$site }
      if {$left < $low} continue
      set cost [expr {abs($left - $wanted) + $dy}]
      if {$best eq "" || $cost < [lindex $best 2]} { set best [list $left $start $cost] }
    }
  }
  return $best
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: master $name not loaded" }
  return $master
}

# Place one cluster near the target, in microns, on free rows, fixed, and tie
# its inputs. The flops go on the clock net given. Returns the cluster's
# centre {x y} in microns, and the free rows through the variable.
proc place_spare_cluster {rows_name prefix x y gates flops tie_high clock_net row_count} {
  upvar 1 $rows_name rows
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Lay out the cells
  set ties [list [spare_master TIELOx1_ASAP7_75t_R] [spare_master TIEHIx1_ASAP7_75t_R]]
  set cells {}
  foreach {name count} [concat $gates $flops] {
    for {set i 0} {$i < $count} {incr i} { lappend cells [spare_master $name] }
  }
  set layout [spare_row_layout $ties $cells $row_count]
  set widths [lmap row $layout { tcl::mathop::+ 0 {*}[lmap master $row { $master getWidth }] }]

  # Find a free spot and fix the cells there
  set spot [find_spare_spot $rows $widths [expr {$x * $dbu}] [expr {$y * $dbu}]]
  if {$spot eq ""} { error "spares: no free spot for $prefix" }
  lassign $spot left bottom
  set height [dict get $rows $bottom height]
  set kinds {}
  set created {}
  for {set index 0} {$index < $row_count} {incr index} {
    set row_y [expr {$bottom + $index * $height}]
    set cursor $left
    foreach master [lindex $layout $index] {
      set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_.*$} [$master getName] {}]]
      if {$kind in {tielo tiehi}} {
        set name ${prefix}_$kind
      } else {
        set name ${prefix}_${kind}_[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict incr kinds $kind
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $rows $row_y orient]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend created $inst
      set cursor [expr {$cursor + [$master getWidth]}]
    }
    dict set rows $row_y intervals [subtract_interval [dict get $rows $row_y intervals] $left $cursor]
  }

  # Tie every input low or, where the plan says so, high
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[$block findInst ${prefix}_tielo] findITerm L] connect $low
  [[$block findInst ${prefix}_tiehi] findITerm H] connect $high
  foreach inst $created {
    set base [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    set high_pins [expr {[dict exists $tie_high $base] ? [dict get $tie_high $base] : {}}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin in $high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
  }

  # Keep repair off the gates and the ties. The flops stay free, because the
  # tree builder stops at a clock sink that it may not touch (ODB-0370).
  set fixed [lmap inst $created { expr {[$inst findITerm CLK] eq "NULL" ? [$inst getName] : [continue]} }]
  set_dont_touch [get_cells $fixed]
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
  list [expr {($left + [tcl::mathfunc::max {*}$widths] / 2.0) / $dbu}] [expr {($bottom + $row_count * $height / 2.0) / $dbu}]
}

# Tree of a clock net, named as its clock mux, found through buffers,
# inverters and the clock input of clock gates. Results go into the cache.
proc clock_domain_of {net cache_name} {
  upvar 1 $cache_name cache
  if {![info exists cache]} {
    set cache {}
    dict for {name output} [clock_mux_outputs] { dict set cache [[$output getNet] getName] $name }
  }
  set seen {}
  while {![dict exists $cache [$net getName]]} {
    lappend seen [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} { error "spares: clock net [$net getName] has no driving cell" }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    if {[$inst findITerm CLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "spares: cannot follow the clock through [$inst getName]"
    }
  }
  set domain [dict get $cache [$net getName]]
  foreach name $seen { dict set cache $name $domain }
  return $domain
}

# Add one spare cluster at each target of the grid plan, then more at the
# registers that lie farthest from any cluster, until every register is within
# the reach. The flops of a cluster take the clock that most of the registers
# that it serves are on.
proc add_spare_clusters {registers pitch dense_count reach keepouts gates flops tie_high row_count} {
  set roots {}
  dict for {name output} [clock_mux_outputs] { dict set roots $name [$output getNet] }
  set rows [spare_free_rows $keepouts]
  set numbers {}
  set centres {}

  set targets [plan_spare_targets $registers $pitch $dense_count]
  set planned [llength $targets]
  set nearest [lrepeat [llength $registers] 1e9]
  while {[llength $targets]} {
    lassign [lindex $targets 0] x y region members
    set targets [lrange $targets 1 end]
    set trees [lmap register $members { clock_domain_of [[[lindex $register 0] findITerm CLK] getNet] cache }]
    set tree [most_common $trees]
    dict incr numbers $region
    set prefix [format "spare_%s_%02d" $region [expr {[dict get $numbers $region] - 1}]]
    set centre [place_spare_cluster rows $prefix $x $y $gates $flops $tie_high [dict get $roots $tree] $row_count]
    lappend centres $centre
    lassign $centre centre_x centre_y
    set nearest [lmap register $registers distance $nearest {
      expr {min($distance, abs([lindex $register 1] - $centre_x) + abs([lindex $register 2] - $centre_y))}
    }]

    # Top up at the farthest register once the grid is placed, at most once
    # for each cluster of the grid
    if {![llength $targets] && [llength $centres] < 2 * $planned} {
      set worst [tcl::mathfunc::max {*}$nearest]
      if {$worst > $reach} {
        lappend targets [spare_target [list [lindex $registers [lsearch -exact -real $nearest $worst]]]]
      }
    }
  }
  puts [format "spares: %d clusters, %d from the grid of %.2f um and %d more at far registers" \
    [llength $centres] $planned $pitch [expr {[llength $centres] - $planned}]]
}

# Spare clusters of the database by their name prefix, as a dict of
# {region centre_x centre_y insts}
proc spare_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_([a-z]+)_[0-9]+)_} [$inst getName] -> prefix region]} continue
    dict lappend clusters $prefix $inst
  }
  set result {}
  dict for {prefix insts} $clusters {
    set boxes [lmap inst $insts { $inst getBBox }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    regexp {^spare_([a-z]+)_} $prefix -> region
    dict set result $prefix [list $region [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}] $insts]
  }
  return $result
}

# Report the spares of the placed database: count by master and by region,
# clusters by region, area against the logic area, and the distance from each
# register to its nearest cluster. Stops if a register lies beyond the bound.
proc report_spares {register_pattern regions bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clusters [spare_clusters]
  if {![dict size $clusters]} { error "spares: no spare cells in the design" }

  # Count by master and region
  set by_master {}
  set by_region {}
  set clusters_by_region {}
  set spare_area 0.0
  dict for {prefix cluster} $clusters {
    lassign $cluster region x y insts
    dict incr clusters_by_region $region
    foreach inst $insts {
      set master [$inst getMaster]
      dict incr by_master [$master getName]
      dict incr by_region $region
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts "spares: master                      count"
  foreach master [lsort [dict keys $by_master]] { puts [format "spares: %-26s %6d" $master [dict get $by_master $master]] }
  puts "spares: region     clusters   cells"
  foreach region {regs ingress reset core} {
    if {![dict exists $clusters_by_region $region]} continue
    puts [format "spares: %-10s %8d %7d" $region [dict get $clusters_by_region $region] [dict get $by_region $region]]
  }

  # Area against the logic cells, without taps, fill, decap and spares
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "spares: %d cells in %d clusters, %.1f um2, %.2f%% of the logic cells' %.1f um2" \
    [tcl::mathop::+ {*}[dict values $by_master]] [dict size $clusters] $spare_area \
    [expr {100.0 * $spare_area / $logic_area}] $logic_area]

  # Distance from every register to its nearest cluster
  set centres [lmap {prefix cluster} $clusters { lrange $cluster 1 2 }]
  set registers [spare_registers $register_pattern $regions]
  set total 0.0
  set beyond 0
  set worst -1.0
  foreach register $registers {
    lassign $register inst x y
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set total [expr {$total + $nearest}]
    if {$nearest > $bound} { incr beyond }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest $inst
    }
  }
  puts [format "spares: %d registers, nearest cluster at most %.1f um (%s), %.1f um on average, bound %.1f um" \
    [llength $registers] $worst [$farthest getName] [expr {$total / [llength $registers]}] $bound]
  if {$beyond} { error "spares: $beyond registers lie beyond $bound um of a spare cluster" }
}

# Clock tree of every spare flop and the master that drives its clock pin.
# Stops on a spare flop without a clock.
proc report_spare_clocks {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "spares: [$inst getName] has no clock" }
    set driver [net_driver $net]
    set master [expr {$driver eq "" ? "none" : [[[$driver getInst] getMaster] getName]}]
    dict incr counts "[clock_domain_of $net cache] tree, driven by $master"
  }
  dict for {key count} $counts { puts [format "spares: %4d flops on the %s" $count $key] }
}
