# Blowhole-DUC hand-off views

source [file join [file dirname [info script]] handoff_read.tcl]

# Report a written view, or stop if it is empty
proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} { fail "[file tail $file] is missing or empty" }
  puts "handoff: wrote [file tail $file], [file size $file] bytes"
}

# Collect the ports and the layers of their shapes
set ports {}
set supplies {}
set port_layers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  dict set port_layers [$bterm getName] [lsort -unique $layers]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    dict set ports [$bterm getName] [$bterm getIoType]
  }
}
if {![llength $supplies]} { fail "the layout has no supply ports" }
puts "handoff: [dict size $ports] signal ports, supplies [join $supplies {, }]"

# Extract the routed wires with the platform's rules. ASAP7 has one rule
# set, so every corner gets the same parasitics.
set spef $handoff/${design}_$suffix.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
check_written $spef

# Check the parasitics' header and ports
set stream [open $spef]
set text [read $stream]
close $stream
if {![regexp "\n\\*DESIGN \"$design\"" $text]} { fail "[file tail $spef] names another design" }
set nets [regexp -all -line {^\*D_NET } $text]
if {$nets == 0} { fail "[file tail $spef] has no nets" }
regexp {\n\*PORTS\n(.*?)\n\n} $text -> port_section
set spef_ports [lmap line [split $port_section \n] { lindex $line 0 }]
foreach port [dict keys $ports] {
  if {$port ni $spef_ports} { fail "[file tail $spef] lacks port $port" }
}
unset text
puts "handoff: [file tail $spef] has $nets nets and every port"
read_spef $spef

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  set lef $handoff/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  check_written $lef

  # Compare each pin's layers with the layout's and look for the obstructions
  set stream [open $lef]
  set pin ""
  set lef_layers [dict create]
  set obstructions {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set lef_layers $pin {}
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set pin OBS
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$pin eq "OBS"} {
        lappend obstructions $layer
      } elseif {$pin ne ""} {
        dict lappend lef_layers $pin $layer
      }
    }
  }
  close $stream
  dict for {port layers} $port_layers {
    if {![dict exists $lef_layers $port]} { fail "[file tail $lef] lacks pin $port" }
    set written [lsort -unique [dict get $lef_layers $port]]
    if {$written ne $layers} { fail "[file tail $lef] puts $port on {$written}, the layout on {$layers}" }
  }
  foreach supply $supplies {
    if {[dict get $port_layers $supply] ne "M7"} { fail "$supply has pins on [dict get $port_layers $supply], not M7" }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructions} { fail "[file tail $lef] has no obstruction on $layer" }
  }
  puts "handoff: [file tail $lef] has every pin on its layers, obstructions on M1 to M7"
}
