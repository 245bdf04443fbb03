# blowhole_duc functional mode, cut down

# Clocks
create_clock -name clk_core -period 941.176 [get_ports clk_core]
create_clock -name clk_fh -period 2560 [get_ports clk_fh]
create_clock -name clk_smp -period 2034.505 [get_ports clk_smp]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -hold 8 [all_clocks]

set core_reference [at_mean_arrival clk_core]
set fh_reference [at_mean_arrival clk_fh]
set smp_reference [at_mean_arrival clk_smp]
set cfg_reference [at_mean_arrival clk_cfg]

# Reset pins
# Bound each path to the period of the clock that takes it up and drop hold,
# because the pins are asynchronous to every clock.
set_input_delay {*}$core_reference 0 [get_ports rst_core_n]
set_input_delay {*}$fh_reference 0 [get_ports rst_fh_n]
set_input_delay {*}$smp_reference 0 [get_ports rst_smp_n]
set_input_delay {*}$cfg_reference 0 [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_fh] 2560
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_core] 941.176
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_smp] 2034.505
set_max_delay -ignore_clock_latency -from [get_ports rst_*_n] -to [get_clocks clk_cfg] 10000
set_false_path -hold -from [get_ports rst_*_n]

# Settings channels (clk_cfg and clk_core)
set_max_delay -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core] 941.176
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg] 10000
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
