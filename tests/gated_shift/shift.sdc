# Gated test block, scan shift

# Clocks
# The test mux puts the scan clock on the tree, and the functional clock
# still runs the branch enable synchronizer
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
create_clock -name clk_func -period 1250 [get_ports clk_func]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Ports
set_input_delay -max 4000 -clock clk_scan [get_ports {data_in* scan_in load*}]
set_input_delay -min 100 -clock clk_scan [get_ports {data_in* scan_in load*}]
set_input_delay 100 -clock clk_func [get_ports func_request]
set_output_delay -max 4000 -clock clk_scan [all_outputs]
set_output_delay -min 0 -clock clk_scan [all_outputs]
