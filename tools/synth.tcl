# Synthesis of blowhole_duc

# Take the output folder, source list, constraints and thread count
lassign $argv out_dir file_list sdc threads
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# Read the slow corner, RVT first for the time unit, macros last. SLVT is
# allowed on up to 35% of the cells, and synthesis takes it only where a path
# needs it.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

# Keep out the cells that placement may not use. DFFHQx4 has no scan twin,
# and the HB hold cells are left to hold repair in the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7* SDFL*_ASAP7*}

# Store every register as written so that the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_fh_n rst_smp_n rst_cfg_n}

# Optimise across module borders, but group the cells by module so that
# their names carry the instance path
set_keep_hierarchy -all -across

set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top blowhole_duc {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_estimate > $out_dir/estimate.rpt
foreach clock {clk_core clk_fh clk_smp clk_cfg} {
  report_checks -path_delay max -to [get_clocks $clock] -format end >> $out_dir/slack_by_clock.rpt
}
report_checks -path_delay max -path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/blowhole_duc.v
