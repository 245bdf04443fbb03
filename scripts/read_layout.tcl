# Layout read-in for the measurements

# The sourcing script sets check (its name) and mode_sdcs (each mode with its SDC)
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/blowhole_duc/setup.tcl
foreach library {modes clock} { source $flow_dir/lib/$library.tcl }
source $::env(PNR_HOOKS)

# Load the layout and time its modes at every corner
if {![file readable $::env(DEF)]} {
  puts "$check: FAIL, cannot read $::env(DEF)"
  exit 1
}
puts "$check: reading $::env(DEF)"
read_def $::env(DEF)
define_mode_scenes [dict keys $mode_sdcs] {slow SS typical TT fast FF}
set ::clock_tree_built 1
dict for {mode sdc} $mode_sdcs { read_sdc -mode $mode $sdc }
source $platform_dir/setRC.tcl

# Extract a routed layout, estimate a placed one as the flow does
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  puts "$check: extracting routed wires"
  extract_for_timing $platform_dir/rcx_patterns.rules
} else {
  puts "$check: no routed wires, estimating from the placement"
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
