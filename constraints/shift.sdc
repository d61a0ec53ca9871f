source /opt/signoff/sdc.tcl

# CLOCKS
# test_mode turns the three clock muxes to scan_clk, so every register and
# both macro ports shift on this one clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The lane clock gate is open in shift, so lane_clk forwards scan_clk
create_generated_clock -name lane_clk -source [get_ports scan_clk] -divide_by 1 [get_ports lane_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Test mode: the clock muxes select scan_clk and the reset synchronizers are
# bypassed. scan_en switches between shift and capture cycles, so it is an
# input with its budget, and capture is timed on scan_clk as well.
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_clk clk_line clk_ro pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in* scan_en rst_line_n rst_ro_n presetn eoc_* frame_sync apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_load 0.020 [get_ports {scan_out* row_* apb_prdata* apb_pready apb_pslverr}]
set_load 0.030 [get_ports {lane_d* lane_clk}]

# SCAN PORTS
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_input_delay {*}$scan -max 16.0 [get_ports scan_in*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]
set_output_delay {*}$scan -max 16.0 [get_ports scan_out*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_en]
set_input_delay {*}$scan -max 16.0 [get_ports scan_en]

# RESETS
# The bypassed resets reach the flops' reset pins directly, driven by the
# tester on scan_clk with the left edge's budget.
set_input_delay {*}$scan -min 0.0 [get_ports {rst_line_n rst_ro_n presetn}]
set_input_delay {*}$scan -max 16.0 [get_ports {rst_line_n rst_ro_n presetn}]

# FUNCTIONAL PORTS
# The tester applies the functional inputs before a pattern's capture cycle
# and holds them through it, and strobes the functional outputs only after
# capture, so no path to or from them is timed on scan_clk.
set_input_delay -clock scan_clk 0.0 [get_ports {eoc_* frame_sync apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -clock scan_clk 0.0 [get_ports {row_* lane_d* apb_prdata* apb_pready apb_pslverr}]
set_false_path -from [get_ports {eoc_* frame_sync apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] ;# held static through capture by the tester
set_false_path -to [get_ports {row_* lane_d* apb_prdata* apb_pready apb_pslverr}] ;# strobed by the tester only after capture
