# Modes and corners

# Read further corners beside the slow one that the setup has read, and time
# each given mode at every corner, one scene each (func_slow, shift_fast and so
# on). Corners map a scene suffix to the Liberty tag that replaces SS. The
# register files have a typical view only, which serves every corner.
proc define_mode_scenes {modes {corners {slow SS fast FF}}} {
  set slow [lmap library [get_libs *] { get_property $library filename }]
  dict for {corner tag} $corners {
    set files [lmap file $slow { regsub {_SS_} $file "_${tag}_" }]
    foreach file $files {
      if {$file ni $slow} { read_liberty $file }
    }
    dict set ::corner_libraries $corner $files
  }
  foreach mode $modes { add_mode_scenes $mode }
}

# Add a mode at the corners already read
proc add_mode_scenes {mode} {
  set_mode $mode
  dict for {corner files} $::corner_libraries {
    define_scene ${mode}_$corner -mode $mode -liberty $files
  }
}

# Worst slack and total negative slack of setup and hold in each scene
proc report_scene_slack {scenes} {
  puts [format "%-12s %11s %11s %11s %11s" scene "setup (ps)" "TNS (ps)" "hold (ps)" "TNS (ps)"]
  foreach scene $scenes {
    set row [list $scene]
    foreach side {max min} {
      set worst [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack]
      set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
      set total 0.0
      foreach end [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $end slack]}]
      }
      lappend row $wns $total
    }
    puts [format "%-12s %11.1f %11.1f %11.1f %11.1f" {*}$row]
  }
}
