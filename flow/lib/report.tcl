# Stage results

# Write the database, a DEF and a netlist under the stage's name
proc save_stage {folder stage} {
  file mkdir $folder
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
  write_verilog $folder/$stage.v
}

# Worst and total negative setup slack of each clock
proc report_clock_slack {} {
  puts [format "%-10s %10s %12s %9s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {$worst eq ""} {
      puts [format "%-10s %10s" $clock "none"]
      continue
    }
    set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
    set total 0.0
    set failing [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $failing { set total [expr {$total + [sta::time_sta_ui [$end slack]]}] }
    puts [format "%-10s %10.1f %12.1f %9d" $clock $wns $total [llength $failing]]
  }
}
