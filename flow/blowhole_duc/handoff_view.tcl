# Blowhole-DUC timing view in a wrapper, under the block's own port budgets

set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set table $::env(PORT_TABLE)
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] handoff_timing.tcl]

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# The port drivers of the constraints come from the cells of this corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(VIEW)
read_verilog $::env(WRAPPER)
link_design blowhole_duc_wrapper
read_sdc $::env(WRAPPER_SDC)
if {$::env(RESET_BOUNDS) ne ""} {
  set ::duc_instance u_duc
  read_sdc $::env(RESET_BOUNDS)
}
apply_port_environment

set lines [list "# Port timing of the view [file tail $::env(VIEW)] in $mode at $corner, in a wrapper" \
  "# port NAME DIRECTION SETUP_SLACK HOLD_SLACK, reset PIN OUTPUT SIDE DELAY, plant PIN SETUP_SLACK (ps)"]
lappend lines {*}[port_lines {}]

# Delay of each output's fall from a reset pin's fall, at the drive and load of the constraints
if {$mode eq "func"} {
  foreach reset [get_ports rst_*_n] {
    foreach port [get_ports * -filter "direction == output"] {
      foreach side {max min} {
        foreach path [find_timing_paths -fall_from $reset -fall_to $port -path_delay $side -unconstrained \
            -group_path_count 1] {
          set start [get_property [lindex [get_property $path points] 0] arrival]
          lappend lines [format "reset %s %s %s %.3f" [get_full_name $reset] [get_full_name $port] $side \
            [expr {[get_property $path arrival] - $start}]]
        }
      }
    }
  }
}

# Move each reset pin's path 1 ps past the block's own limit
if {$::env(PLANT_SDC) ne ""} {
  read_sdc $::env(PLANT_SDC)
  foreach reset [get_ports rst_*_n] {
    set name [get_full_name $reset]
    lappend lines "plant $name [worst_slack -from $reset max [get_pins u_duc/$name]]"
  }
}

set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts "handoff: wrote [file tail $table]"
