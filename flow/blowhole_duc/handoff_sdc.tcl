# Blowhole-DUC hand-off constraints

source [file join [file dirname [info script]] setup.tcl]

set handoff $::env(HANDOFF)
set mode $::env(MODE)
set sdc $handoff/${design}_$mode.sdc

# Time the final layout at SS with the extracted wires
read_db $results/${design}_final.odb
read_spef $handoff/${design}_ss.spef

# Read the mode's constraints as sign-off does and write them out resolved,
# with the port budgets' reference pins chosen on this layout
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
write_sdc -digits 4 $sdc

# Check the written file against the session
if {![file exists $sdc] || [file size $sdc] == 0} {
  puts "handoff: FAIL, [file tail $sdc] is missing or empty"
  exit 1
}
set stream [open $sdc]
set text [read $stream]
close $stream
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp -line "^create_clock -name $name " $text]} {
    puts "handoff: FAIL, [file tail $sdc] does not create $name"
    exit 1
  }
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {$delays == 0} {
  puts "handoff: FAIL, [file tail $sdc] has no port delays"
  exit 1
}
puts "handoff: wrote [file tail $sdc], [file size $sdc] bytes, [llength [all_clocks]] clocks, $delays port delays"
