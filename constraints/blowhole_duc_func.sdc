# blowhole_duc functional mode

# Clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name clk_fh -period 2560 [get_ports clk_fh]
create_clock -name clk_smp -period 2034.505 [get_ports clk_smp]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup [expr {0.03 * 941.176}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * 2560}] [get_clocks clk_fh]
set_clock_uncertainty -setup [expr {0.03 * 2034.505}] [get_clocks clk_smp]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

# Select the functional clock at every duc_clock_mux
set_case_analysis 0 [get_ports test_mode]

# Hold scan off. The clock gates' test enables stay low, and no scan flop
# takes what scan_in carries.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] blowhole_duc_ports.sdc]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl

# Fronthaul (clk_fh)
set fh_reference [at_mean_arrival clk_fh]
set fh_inputs [get_ports {fh_tdata* fh_tkeep* fh_tvalid fh_tlast fh_tuser}]
set_input_delay {*}$fh_reference -max 1280 $fh_inputs
set_input_delay {*}$fh_reference -min 30 $fh_inputs
set_output_delay {*}$fh_reference -max 1280 [get_ports fh_tready]
set_output_delay {*}$fh_reference -min -30 [get_ports fh_tready]

# IFFT engine (clk_core)
set core_reference [at_mean_arrival clk_core]
set ifft_inputs [get_ports {ifft_tx_ready ifft_rx_c0_* ifft_rx_c1_* ifft_rx_sos ifft_rx_valid}]
set ifft_outputs [get_ports {ifft_tx_data* ifft_tx_carrier ifft_tx_prb* ifft_tx_group* ifft_tx_sos ifft_tx_valid ifft_rx_ready}]
set_input_delay {*}$core_reference -max 375 $ifft_inputs
set_input_delay {*}$core_reference -min 25 $ifft_inputs
set_output_delay {*}$core_reference -max 425 $ifft_outputs
set_output_delay {*}$core_reference -min -20 $ifft_outputs

# DAC transport (clk_smp)
set smp_reference [at_mean_arrival clk_smp]
set_input_delay {*}$smp_reference -max 1000 [get_ports dac_ready]
set_input_delay {*}$smp_reference -min 20 [get_ports dac_ready]
set_output_delay {*}$smp_reference -max 1000 [get_ports {dac_data* dac_valid}]
set_output_delay {*}$smp_reference -min -20 [get_ports {dac_data* dac_valid}]

# Register port (clk_cfg)
set cfg_reference [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_reference -max 5000 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 5000 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# Reset pins
# Time each reset pin from its own clock, only so that the timer has an
# arrival to bound. The pins are asynchronous to every clock: bound each path,
# into a reset synchronizer's clear or a far-side notice synchronizer, to the
# period of the clock that takes it up, and drop hold, which has no edge to
# hold against.
set_input_delay {*}$core_reference 0 [get_ports rst_core_n]
set_input_delay {*}$fh_reference 0 [get_ports rst_fh_n]
set_input_delay {*}$smp_reference 0 [get_ports rst_smp_n]
set_input_delay {*}$cfg_reference 0 [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_core] 941.176
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_fh] 2560
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_smp] 2034.505
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_cfg] 10000
set_false_path -hold -from [get_ports rst_*_n]

# Settings and status channels (clk_cfg and the other domains)
# Each channel carries a bus held stable under a four-phase handshake whose
# request and acknowledge pass two flops. Bound every path to the capturing
# period, so that the bus settles before the synchronized request is seen,
# and drop hold between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_fh] 2560
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 941.176
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp] 2034.505
set_max_delay -ignore_clock_latency -from [get_clocks clk_fh] -to [get_clocks clk_cfg] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 10000
set_max_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg] 10000
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_fh clk_core clk_smp}]
set_false_path -hold -from [get_clocks {clk_fh clk_core clk_smp}] -to [get_clocks clk_cfg]

# Entry buffer and output FIFO (clk_fh, clk_core, clk_smp)
# Only Gray pointers pass between these clocks, through two-flop
# synchronizers. A pointer may step once per source cycle, so bound every
# path to the clk_core period, the shorter of each pair, and drop hold
# between the unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fh] -to [get_clocks clk_core] 941.176
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fh] 941.176
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp] 941.176
set_max_delay -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core] 941.176
set_false_path -hold -from [get_clocks clk_fh] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_fh clk_smp}]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Fronthaul and DAC clocks (clk_fh, clk_smp)
# No path joins these two clocks, so the pair needs no bound. The timing
# report fails if the timer finds a path between them.
