# Blowhole-DUC scan chains as built

source [file join [file dirname [info script]] handoff_layout.tcl]
source $lib_dir/scan.tcl

# Role of a cell on a scan path, from its master (HB cells are the kit's hold
# buffers), or nothing
proc cell_role {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern role} {^SDF flop {^DLL|^DHL} lockup {^BUF|^HB} buffer ^INV inverter ^AND2x and ^NAND2x nand} {
    if {[regexp $pattern $master]} { return $role }
  }
  return ""
}

# Netlist name without escapes
proc plain {name} {
  string map {\\ {}} $name
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Input port that drives a net through buffers and inverters, and whether it
# arrives inverted, or nothing
proc buffered_port {net} {
  set inverted 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set port [input_port $net]
    if {$port ne ""} { return [list $port $inverted] }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set role [cell_role $inst]
    set inputs [input_iterms $inst]
    if {$role ni {buffer inverter} || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
    if {$role eq "inverter"} { set inverted [expr {!$inverted}] }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Name the tree of a clock net by the functional clock port (clk_*) at the
# mux that heads it. The trace goes up through clock gates by their clock pin
# and through buffers and inverters. Results go into the cache, by net.
set tree_cache {}
proc clock_tree {net} {
  global tree_cache
  set start [$net getName]
  set seen {}
  while {![dict exists $tree_cache [$net getName]]} {
    lappend seen [$net getName]
    if {[llength $seen] > 64} { fail "no clock root above $start within 64 cells" }
    set port [input_port $net]
    if {$port ne ""} {
      dict set tree_cache [$net getName] $port
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} { fail "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [lmap iterm [input_iterms $inst] { expr {[$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set ports {}
      foreach iterm $inputs {
        set port [lindex [buffered_port [$iterm getNet]] 0]
        if {[string match clk_* $port]} { lappend ports $port }
      }
      if {[llength $ports] != 1} {
        fail "cannot name the clock tree at [plain [$inst getName]], functional clock ports found: [join $ports {, }]"
      }
      dict set tree_cache [$net getName] [lindex $ports 0]
    }
  }
  set tree [dict get $tree_cache [$net getName]]
  foreach name $seen { dict set tree_cache $name $tree }
  return $tree
}

# Find the chains by their ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { fail "the layout has no scan_in ports" }
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {}
if {$chain != $chain_count} { fail "$chain_count scan_in ports and $chain scan_out ports" }

# Collect the nets of the scan enable tree, each with whether it carries
# scan_en inverted
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} { fail "the layout has no scan_en port" }
set enable_nets {}
set pending [list [$enable_port getNet] 0]
while {[llength $pending]} {
  lassign [lrange $pending end-1 end] net inverted
  set pending [lrange $pending 0 end-2]
  dict set enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set role [cell_role [$iterm getInst]]
    if {![$iterm isInputSignal] || $role ni {buffer inverter}} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$role eq "inverter" ? !$inverted : $inverted}]
      }
    }
  }
}

# Whether a flop's SE takes scan_en as it is
proc on_scan_enable {inst} {
  global enable_nets
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { return 0 }
  set name [[$enable getNet] getName]
  expr {[dict exists $enable_nets $name] && ![dict get $enable_nets $name]}
}

# Trace each chain back from scan_out to scan_in. A step is {role inst pin},
# the pin being the output that carries the chain on.
proc trace_chain {chain} {
  global block on_chain
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} { fail "scan_out\[$chain\] is not connected" }
  set steps {}
  set gated 0
  while {[set port [input_port $net]] eq ""} {
    set driver [net_driver $net]
    if {$driver eq ""} { fail "chain $chain breaks at net [plain [$net getName]], which has no driver" }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set pin [[$driver getMTerm] getName]
    set role [cell_role $inst]
    if {[llength $steps] > 100000} { fail "chain $chain does not end within 100000 cells" }
    switch $role {
      flop - lockup {
        if {!$gated} { fail "chain $chain reaches $name before a gate with test_mode" }
        if {$pin ni {Q QN}} { fail "chain $chain leaves $name by pin $pin" }
        if {[dict exists $on_chain $name]} { fail "$name is on chain [dict get $on_chain $name] and on chain $chain" }
        dict set on_chain $name $chain
        set next [$inst findITerm [expr {$role eq "flop" ? "SI" : "D"}]]
        if {$role eq "flop" && ![on_scan_enable $inst]} {
          fail "$name on chain $chain does not take scan_en on its SE"
        }
      }
      buffer - inverter {
        set inputs [input_iterms $inst]
        if {[llength $inputs] != 1} { fail "chain $chain passes $name, a $role with [llength $inputs] inputs" }
        set next [lindex $inputs 0]
      }
      and - nand {
        if {$gated} { fail "chain $chain passes a second gate, $name" }
        set gates {}
        set data {}
        foreach iterm [input_iterms $inst] {
          set source [expr {[$iterm getNet] eq "NULL" ? "" : [buffered_port [$iterm getNet]]}]
          if {$source eq {test_mode 0}} { lappend gates $iterm } else { lappend data $iterm }
        }
        if {[llength $gates] != 1 || [llength $data] != 1} {
          fail "chain $chain: $name does not gate one input with test_mode"
        }
        set next [lindex $data 0]
        set gated 1
      }
      default {
        fail "chain $chain passes $name ([[$inst getMaster] getName]), which is no scan cell, buffer or inverter"
      }
    }
    lappend steps [list $role $inst $pin]
    set net [$next getNet]
    if {$net eq "NULL"} { fail "chain $chain breaks at $name/[[$next getMTerm] getName], which is not connected" }
  }
  if {$port ne "scan_in\[$chain\]"} { fail "chain $chain begins at $port, not at scan_in\[$chain\]" }
  if {!$gated} { fail "chain $chain reaches scan_out\[$chain\] through no gate with test_mode" }
  lreverse $steps
}

proc polarity_name {inverted} {
  expr {$inverted ? "inverted" : "as_sent"}
}

# Walk each chain from scan_in, counting the inversions of the cells found
set on_chain {}
set summaries {}
set rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set inverted 0
  set position 0
  set flops 0
  set lockups {}
  set trees {}
  set counts {buffer 0 inverter 0}
  foreach step [trace_chain $chain] {
    lassign $step role inst pin
    switch $role {
      flop - lockup {
        set tree [clock_tree [[$inst findITerm CLK] getNet]]
        if {[lindex $trees end] ne $tree} { lappend trees $tree }
        lappend rows [list $chain $position [plain [$inst getName]] $role $tree [polarity_name $inverted] $pin]
        if {$role eq "flop"} { incr flops } else { lappend lockups $position }
        if {$pin eq "QN"} { set inverted [expr {!$inverted}] }
        incr position
      }
      buffer { dict incr counts buffer }
      inverter - nand {
        if {$role eq "inverter"} { dict incr counts inverter }
        set inverted [expr {!$inverted}]
      }
    }
  }
  set lockup_text [expr {[llength $lockups] ? [join $lockups ,] : "none"}]
  lappend summaries [list chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops $lockup_text \
    [polarity_name $inverted] [join $trees ,]]
  puts "handoff: chain $chain, $flops flops, lockups at $lockup_text, scan_out [polarity_name $inverted],\
    trees [join $trees {, }], [dict get $counts buffer] buffers and [dict get $counts inverter] inverters on the way"
}

# Check that every scan flop on the scan enable tree is on a chain
set off_chain {}
set spare_count 0
foreach inst [$block getInsts] {
  if {[cell_role $inst] ne "flop" || [dict exists $on_chain [plain [$inst getName]]]} continue
  if {[on_scan_enable $inst]} {
    lappend off_chain [plain [$inst getName]]
  } else {
    incr spare_count
  }
}
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops on scan_en are on no chain, [lindex $off_chain 0] the first"
}

# Write the list
set list_file $handoff/${design}_scan_chains.txt
set stream [open $list_file w]
puts $stream "# Scan chains traced on the final layout, cells in shift order from scan_in"
puts $stream "# Polarity is that of the bit held in a cell, or seen at scan_out, against the bit sent into scan_in."
puts $stream "# With test_mode high, scan_out gives the bit sent as many shifts earlier as the chain has flops."
puts $stream "# A lockup latch holds the bit of the flop before it and adds no shift. Names are unescaped."
puts $stream "# chain <chain> <scan_in> <scan_out> <flops> <lockup positions> <scan_out polarity> <trees>"
puts $stream "# <chain> <position> <instance> <kind> <tree> <polarity> <output pin>"
foreach line $summaries { puts $stream [join $line] }
foreach line $rows { puts $stream [join $line] }
close $stream

set flop_count [llength [lsearch -all -index 3 $rows flop]]
puts "handoff: wrote [file tail $list_file], $chain_count chains of $flop_count flops and\
  [expr {[llength $rows] - $flop_count}] lockups, $spare_count scan flops off scan_en left out"
