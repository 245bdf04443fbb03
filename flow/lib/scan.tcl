# Scan flop swap and chain stitching

# Scan twin of a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regsub {^DFFHQNx([123])_ASAP7_75t_} $master_name {SDFHx\1_ASAP7_75t_} twin]} { return $twin }
  if {[regsub {^DFFHQx4_ASAP7_75t_} $master_name {SDFHx4_ASAP7_75t_} twin]} { return $twin }
  return ""
}

# Replace every plain flop by its scan twin under the same name. SE goes to the
# scan enable, and SI to the flop's own QN until the chains are stitched, so the
# flop sees about the load of its later chain hop and nothing floats.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable_port]
  if {$enable eq "NULL"} { error "scan enable net $scan_enable_port not found" }
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan master $twin_name not loaded" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets $pin [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]

    # Rebuild Q of a Q-output flop from QN
    if {[dict exists $nets Q]} {
      set qn [odb::dbNet_create $block "${name}_qn"]
      regsub {^SDFHx4} $twin_name INVx2 inverter_name
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] "${name}_qinv"]
      [$inverter findITerm A] connect $qn
      [$inverter findITerm Y] connect [dict get $nets Q]
      dict set nets QN $qn
      incr inverted
    }
    if {![dict exists $nets QN]} { dict set nets QN [odb::dbNet_create $block "${name}_qn"] }

    foreach pin {D CLK QN} {
      if {[dict exists $nets $pin]} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted of them with an inverter for Q"
  return $swapped
}

# Driving instance terminal of a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Name the clock tree of a clock net by the clock port at the mux that heads
# it. Clock gates are followed through their clock input and buffers through
# their only input. Results go into the cache, by net.
proc clock_tree_of {net clock_ports cache_name} {
  upvar 1 $cache_name cache
  set seen {}
  while {![dict exists $cache [$net getName]]} {
    lappend seen [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan: clock net [$net getName] has no driving cell" }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }]
    set clock_inputs [lmap iterm $inputs { expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]} }]
    set ports [lmap iterm $inputs {
      set names [lmap bterm [[$iterm getNet] getBTerms] { $bterm getName }]
      expr {[llength $names] && [lindex $names 0] in $clock_ports ? [lindex $names 0] : [continue]}
    }]
    if {[llength $ports] == 1} {
      dict set cache [$net getName] [lindex $ports 0]
    } elseif {[llength $clock_inputs] == 1} {
      set net [[lindex $clock_inputs 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "scan: cannot follow the clock through [$inst getName]"
    }
  }
  set tree [dict get $cache [$net getName]]
  foreach name $seen { dict set cache $name $tree }
  return $tree
}

# Centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flops along a serpentine of horizontal bands, south to north or north
# to south. Each entry is {inst x y}.
proc serpentine {flops band northward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {!$northward} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Split the trees into blocks that run back to back, each block into chains of
# equal length. Tree boundaries inside a block each need a lockup latch, and
# are allowed only between the given pairs of trees. Take the plan with the
# fewest lockups whose chain lengths keep within the balance, then the one with
# the least spread. Returns {lockups spread {{trees chains} ...}}.
proc plan_scan_blocks {counts chains balance pairs} {
  set best {}
  foreach order [permutations [dict keys $counts]] {
    set gaps [expr {[llength $order] - 1}]
    for {set cuts 0} {$cuts < (1 << $gaps)} {incr cuts} {
      set blocks {}
      set current [list [lindex $order 0]]
      set allowed 1
      for {set i 0} {$i < $gaps} {incr i} {
        set next [lindex $order [expr {$i + 1}]]
        if {$cuts & (1 << $i)} {
          lappend blocks $current
          set current {}
        } elseif {[list [lindex $order $i] $next] ni $pairs && [list $next [lindex $order $i]] ni $pairs} {
          set allowed 0
        }
        lappend current $next
      }
      if {!$allowed} continue
      lappend blocks $current
      set lockups [expr {[llength $order] - [llength $blocks]}]
      foreach shares [compositions $chains [llength $blocks]] {
        set lengths {}
        foreach trees $blocks share $shares {
          set size [tcl::mathop::+ {*}[lmap tree $trees { dict get $counts $tree }]]
          lappend lengths [expr {$size / $share}] [expr {($size + $share - 1) / $share}]
        }
        set longest [tcl::mathfunc::max {*}$lengths]
        set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
        if {$spread > $balance} continue
        if {$best eq "" || $lockups < [lindex $best 0] ||
            ($lockups == [lindex $best 0] && $spread < [lindex $best 1] - 1e-9)} {
          set best [list $lockups $spread [lmap trees $blocks share $shares { list $trees $share }]]
        }
      }
    }
  }
  if {$best eq ""} { error "scan: no split into $chains chains keeps within [expr {100 * $balance}]%" }
  return $best
}

# Every order of a list
proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# Every way of writing total as parts positive whole numbers
proc compositions {total parts} {
  if {$parts == 1} { return [list [list $total]] }
  set result {}
  for {set first 1} {$first <= $total - $parts + 1} {incr first} {
    foreach rest [compositions [expr {$total - $first}] [expr {$parts - 1}]] {
      lappend result [list $first {*}$rest]
    }
  }
  return $result
}

# Move a flop that matches the pattern off the end of each run of one tree.
# The flop before a lockup latch or a scan output gate drives a plain data
# pin, and a synchronizer stage must drive nothing but the next stage there.
proc keep_segment_ends {sequence pattern} {
  set count [llength $sequence]
  for {set end 0} {$end < $count} {incr end} {
    set tree [lindex $sequence $end 3]
    if {$end + 1 < $count && [lindex $sequence [expr {$end + 1}] 3] eq $tree} continue
    if {![string match $pattern [[lindex $sequence $end 0] getName]]} continue
    set swap $end
    while {[incr swap -1] >= 0 && [lindex $sequence $swap 3] eq $tree &&
           [string match $pattern [[lindex $sequence $swap 0] getName]]} {}
    if {$swap < 0 || [lindex $sequence $swap 3] ne $tree} {
      error "scan: a run of $tree holds synchronizer flops only"
    }
    set flop [lindex $sequence $swap]
    set sequence [linsert [lreplace $sequence $swap $swap] $end $flop]
  }
  return $sequence
}

# Create a cell at a location given in microns, placed but not yet legal
proc place_new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "scan: master $master_name not loaded" }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Remove cells that drive nothing, back through their inputs
proc remove_dead_cells {nets} {
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the scan flops into chains by placement, from scan_in[i] to
# scan_out[i], each on one clock tree where the counts allow. Where a chain
# changes tree it passes a latch that is transparent while the launching
# tree's clock is low, so the capturing tree may be early or late by up to half
# a period.
proc stitch_scan_chains {chains in_port out_port test_mode lockup_master gate_master balance band lockup_pairs
                         end_excluded list_file} {
  set block [ord::get_db_block]

  # Sort the scan flops by the functional clock that heads their tree
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set cache {}
  set by_tree {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set tree [clock_tree_of [[$inst findITerm CLK] getNet] $clock_ports cache]
    dict lappend by_tree $tree [list $inst {*}[inst_centre $inst]]
  }
  set counts [dict map {tree flops} $by_tree { llength $flops }]
  puts "scan: flops by tree: $counts"

  # Split the trees into chains
  lassign [plan_scan_blocks $counts $chains $balance $lockup_pairs] lockups spread blocks
  puts [format "scan: %d chains, %d lockup latches, lengths within %.1f%%" $chains $lockups [expr {100 * $spread}]]
  set sequences {}
  foreach block_plan $blocks {
    lassign $block_plan trees share
    set sequence {}
    set northward 1
    foreach tree $trees {
      foreach flop [serpentine [dict get $by_tree $tree] $band $northward] { lappend sequence [list {*}$flop $tree] }
      set northward [expr {!$northward}]
    }
    set size [llength $sequence]
    for {set i 0} {$i < $share} {incr i} {
      lappend sequences [lrange $sequence [expr {$i * $size / $share}] [expr {($i + 1) * $size / $share - 1}]]
    }
  }

  # Keep synchronizer flops off the ends of chains and of tree segments
  set sequences [lmap sequence $sequences { keep_segment_ends $sequence $end_excluded }]

  # Wire each chain and write its list
  set test_net [[$block findBTerm $test_mode] getNet]
  set list_stream [open $list_file w]
  puts $list_stream "# Scan chains of the placed design, written by the placement stage"
  puts $list_stream "# Every flop hop goes through QN, so each flop inverts. scan_out is the last QN gated by $test_mode."
  puts $list_stream "# A lockup latch passes data unchanged and is no shift stage. Names are as in the netlist, unescaped."
  puts $list_stream "# chain position instance tree kind"
  set chain 0
  foreach sequence $sequences {
    set in_bterm [$block findBTerm "$in_port\[$chain\]"]
    set out_bterm [$block findBTerm "$out_port\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} { error "scan: no $in_port or $out_port bit $chain" }
    set source [$in_bterm getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_bterm connect $source
    }

    set previous ""
    set position 0
    set length 0.0
    set hop_lockups 0
    foreach flop $sequence {
      lassign $flop inst x y tree
      if {$previous ne ""} {
        lassign $previous previous_inst previous_x previous_y previous_tree
        set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
        if {$tree ne $previous_tree} {
          set name "scan_lockup_${chain}_$hop_lockups"
          set latch [place_new_cell $lockup_master $name $previous_x $previous_y]
          [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
          [$latch findITerm D] connect $source
          set source [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $source
          puts $list_stream "$chain $position $name $previous_tree lockup"
          incr position
          incr hop_lockups
        }
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $source
      set source [[$inst findITerm QN] getNet]
      puts $list_stream "$chain $position [string map {\\ {}} [$inst getName]] $tree flop"
      incr position
      set previous $flop
    }

    # Gate the chain's last QN onto scan_out with test_mode
    set out_net [$out_bterm getNet]
    set old_drivers [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    set dead {}
    foreach iterm $old_drivers {
      set inst [$iterm getInst]
      $iterm disconnect
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    remove_dead_cells $dead
    lassign [lindex $sequence end] last_inst last_x last_y
    set gate [place_new_cell $gate_master "scan_out_gate_$chain" $last_x $last_y]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $test_net
    [$gate findITerm Y] connect $out_net

    puts [format "scan: chain %d, %d flops, %d lockups, %.0f um of hops, %s to %s" $chain [llength $sequence] \
      $hop_lockups $length [[lindex $sequence 0 0] getName] [$last_inst getName]]
    incr chain
  }
  close $list_stream
}

# Fan-out of the scan enable tree: the largest fan-out of any net in it and
# the number of buffers, traced from the port through buffers
proc report_scan_enable {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set sinks 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set outputs [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
      if {[llength $outputs] == 1 && [llength [lmap other [$inst getITerms] {
            expr {[$other isInputSignal] ? $other : [continue]} }]] == 1} {
        incr buffers
        lappend nets [[lindex $outputs 0] getNet]
      } else {
        incr sinks
      }
    }
  }
  puts "scan: $port tree of $buffers buffers drives $sinks pins, largest fan-out $widest"
  return $widest
}
