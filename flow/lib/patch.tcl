# Functional ECO on a routed database

set ::patch_cells {}
set ::patch_nets {}

# Instance of the released netlist, checked for the function that the edit
# expects, so that a patch never lands on a different cell of the same name
proc released_cell {name functions} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "patch: cell $name is not in the released layout" }
  set master [[$inst getMaster] getName]
  foreach function $functions {
    if {[string match ${function}x* $master]} { return $inst }
  }
  error "patch: cell $name is $master, not [join $functions { or }]"
}

# Net on a pin of a released cell
proc pin_net {name function pin} {
  set iterm [[released_cell $name $function] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "patch: pin $name/$pin is not connected" }
  return [$iterm getNet]
}

# Add a cell with its pins on the given nets and its output on a new net,
# placed at the mean of the pins that it reads and will drive, and return
# the new net
proc add_cell {name master inputs {output Y}} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} { error "patch: master $master not loaded" }
  set inst [odb::dbInst_create $block $cell_master $name]
  set net [odb::dbNet_create $block ${name}_$output]
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect $input
    lappend ::patch_nets $input
  }
  [$inst findITerm $output] connect $net
  lappend ::patch_cells $inst
  lappend ::patch_nets $net
  return $net
}

# Move every load of one net, but the new cells' own inputs, to another
proc move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $::patch_cells [$iterm getInst]] >= 0} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  lappend ::patch_nets $from $to
  puts [format "patch: rewired %d loads from %s to %s" $moved [$from getName] [$to getName]]
  return $moved
}

# Connect one pin of a released cell to another net
proc rewire {name function pin net} {
  set iterm [[released_cell $name $function] findITerm $pin]
  lappend ::patch_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
  puts "patch: rewired $name/$pin to [$net getName]"
}

# Put each new cell at the mean of the pins of its nets, then legalize the
# new cells alone, on free sites, with every released cell locked
proc place_patch_cells {} {
  set block [ord::get_db_block]
  foreach inst $::patch_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getInst] getPlacementStatus] eq "NONE"} continue
        set box [[$other getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::patch_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

# Report the new cells and where they went
proc report_patch_cells {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $::patch_cells {
    lassign [$inst getLocation] x y
    puts [format "patch: added %-32s %-22s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Signal nets that the patch touched, each once
proc patch_nets {} {
  set nets {}
  foreach net $::patch_nets {
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
  return $nets
}
