# Port partition, scan shift

# Clocks
# The top's test mux drives the scan clock into clk_core, so both pins carry
# one clock. The stack clocks still run the rate mux synchronizers.
create_clock -name clk_scan -period 10000 [get_ports {clk_scan clk_core}]
create_clock -name clk_stk_full -period 1250 [get_ports clk_stk_full]
create_clock -name clk_stk_red -period 1666.7 [get_ports clk_stk_red]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -setup 37.5 [get_clocks clk_stk_full]
set_clock_uncertainty -setup 50 [get_clocks clk_stk_red]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Select the scan clock on every tree and shift through the chains
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# Keep both resets released while the tester shifts
set_case_analysis 1 [get_ports {rst_core_n rst_stk_n}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port against the scan clock
set scan_clock [at_mean_arrival clk_scan]
set data_inputs [get_ports -filter "direction == input" {core_* drain_* rate_* stk_* scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_clock -max 4000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# Rate mux
# The stack side, now on the scan clock, still feeds the branch enable
# synchronizers on both source clocks. Bound each crossing by one period of
# the receiving clock, at most the partition's longest crossing bound.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_scan clk_stk_red}] -to [get_clocks clk_stk_full]
set_false_path -hold -from [get_clocks {clk_scan clk_stk_red}] -to [get_clocks clk_stk_full]
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks {clk_scan clk_stk_full}] -to [get_clocks clk_stk_red]
set_false_path -hold -from [get_clocks {clk_scan clk_stk_full}] -to [get_clocks clk_stk_red]
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks {clk_stk_full clk_stk_red}] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks {clk_stk_full clk_stk_red}] -to [get_clocks clk_scan]
