# CLOCKS
create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# The receiver samples lane_d on the forwarded clock at the block's pin
create_generated_clock -name lane_clk -source [get_ports clk_ro] -divide_by 1 [get_pins block/lane_clk]
set_clock_uncertainty -setup 0.3 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk]
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LANES
set_load 0.030 [get_ports {lane_d* lane_clk}]
set_output_delay -clock lane_clk -min -0.5 [get_ports lane_d*]
set_output_delay -clock lane_clk -max 4.5 [get_ports lane_d*]
