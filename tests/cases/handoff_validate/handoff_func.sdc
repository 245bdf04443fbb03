# blowhole_duc_func.sdc: func mode constraints, resolved on the final layout, cut down
###############################################################################
# Created by write_sdc
###############################################################################
current_design blowhole_duc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 941.1760 [get_ports {clk_core}]
set_clock_uncertainty -setup 28.23528 clk_core
set_clock_uncertainty -hold 8.0000 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name clk_cfg -period 10000.0000 [get_ports {clk_cfg}]
set_clock_uncertainty -setup 300.0000 clk_cfg
set_clock_uncertainty -hold 8.0000 clk_cfg
set_propagated_clock [get_clocks {clk_cfg}]
set_input_delay 25.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {ifft_rx_c0_exp[2]}]
set_input_delay 375.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {ifft_rx_c0_exp[2]}]
set_input_delay 25.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {ifft_rx_c0_exp[3]}]
set_input_delay 375.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {ifft_rx_c0_exp[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_cfg}] -add_delay -reference_pin [get_pins {u_regs.u_smp_settings_tx.held[0]$_DFFE_PP_/CLK}] [get_ports {rst_cfg_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {rst_core_n}]
set_output_delay -20.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {ifft_rx_ready}]
set_output_delay 425.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_carrier_0.u_halfband.path[0].first_a_q[78]$_DFF_P_/CLK}] [get_ports {ifft_rx_ready}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_cfg}]\
    -to [get_clocks {clk_core}] 941.1760
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_cfg}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_core_n}]]\
    -to [get_clocks {clk_cfg}] 10000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_core_n}]]\
    -to [get_clocks {clk_core}] 941.1760
set_false_path -hold\
    -from [get_clocks {clk_cfg}]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [list [get_ports {rst_cfg_n}]\
           [get_ports {rst_core_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {ifft_rx_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ifft_rx_c0_exp[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ifft_rx_c0_exp[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
###############################################################################
# Design Rules
###############################################################################
