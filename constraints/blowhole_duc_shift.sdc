# blowhole_duc scan shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Select scan_clk at every duc_clock_mux, so that it drives all four trees.
# scan_en stays free: its tree and every SE pin are timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] blowhole_duc_ports.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# Tester ports (scan_clk)
# Every scan flop keeps its D arc in shift, so the functional ports are timed
# on scan_clk as well, like scan_en, scan_in and scan_out.
set scan_reference [at_mean_arrival scan_clk]
set tester_inputs [get_ports {fh_* ifft_* dac_* cfg_* rst_*_n scan_en scan_in*} -filter "direction == input"]
set_input_delay {*}$scan_reference -max 5000 $tester_inputs
set_input_delay {*}$scan_reference -min 0 $tester_inputs
set_output_delay {*}$scan_reference -max 5000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# Reset pins
# The tester holds every reset pin high while test_mode is 1 and changes it
# only with scan_clk stopped, so a reset pin has no edge to meet in shift or
# capture, although its far-side notice flops are on the chains. Keep only a
# bound into the synchronizers' clears and those flops.
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] 10000
set_false_path -hold -from [get_ports rst_*_n]
