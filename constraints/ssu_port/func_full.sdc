# Port partition, full stack rate

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_stk_full -period 1250 [get_ports clk_stk_full]
create_clock -name clk_stk_red -period 1666.7 [get_ports clk_stk_red]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_stk_full]
set_clock_uncertainty -setup 50 [get_clocks clk_stk_red]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold the scan controls and scan data low in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]
# Switch the reduced-rate branch of the rate mux off. The full-rate enable
# stays free, because the timer passes no edge through a gate held at 1.
set_case_analysis 0 [get_pins {u_rate_mux.u_gate_red.u_icg/ENA}]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core side
# The top's dispatch and merge registers sit up to about 400 um away. Their
# clock-to-output and a buffered M6/M7 wire of that length take about 350 ps
# at the slow corner, so the top is given 500 ps of each core cycle and the
# partition keeps 470 ps after setup uncertainty.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {core_* drain_* rate_*}]
set core_outputs [get_ports -filter "direction == output" {core_* drain_* flush_* rate_*}]
set_input_delay {*}$core_clock -max 500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Stack side, against the stack clock at the pin
set stack_inputs [get_ports -filter "direction == input" stk_*]
set stack_outputs [get_ports -filter "direction == output" stk_*]
set_input_delay -clock clk_stk_full -max 690 $stack_inputs
set_input_delay -clock clk_stk_full -min 0 $stack_inputs
set_output_delay -clock clk_stk_full -max 690 $stack_outputs
set_output_delay -clock clk_stk_full -min 0 $stack_outputs

# Resets
# Bound each raw reset by one period of the fastest clock it reaches, and
# drop its hold check, because it is asserted at any time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_stk_n]
set_false_path -hold -from [get_ports rst_stk_n]
# Scan outputs
# Outside shift each chain output carries the state of its last flop, which
# runs on the chain's own tree, and only scan_shift reads it. Give the core
# chain the core-side budget and the stack chain the stack budget.
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay -clock clk_stk_full -max 690 [get_ports {scan_out[1]}]
set_output_delay -clock clk_stk_full -min 0 [get_ports {scan_out[1]}]

# The raw stack reset also gates the stack-side valid and ready outputs,
# which the controller takes one stack period later.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_stk_n] -to $stack_outputs

# Core to stack
# Gray write pointers of the command and write-data FIFOs and the read
# pointer of the read-data FIFO. Each bit is synchronized, so bound it by one
# stack period and drop the hold check.
set_max_delay 1250 -ignore_clock_latency -to [get_pins {u_cmd_fifo.u_wr_gray_sync.meta*/D u_wr_fifo.u_wr_gray_sync.meta*/D u_rd_fifo.u_rd_gray_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_cmd_fifo.u_wr_gray_sync.meta*/D u_wr_fifo.u_wr_gray_sync.meta*/D u_rd_fifo.u_rd_gray_sync.meta*/D}]
# FIFO words and handshake synchronizers, one stack period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stk_full]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stk_full]

# Stack to core
# Gray read pointers of the command and write-data FIFOs and the write
# pointer of the read-data FIFO, one core period
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_cmd_fifo.u_rd_gray_sync.meta*/D u_wr_fifo.u_rd_gray_sync.meta*/D u_rd_fifo.u_wr_gray_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_cmd_fifo.u_rd_gray_sync.meta*/D u_wr_fifo.u_rd_gray_sync.meta*/D u_rd_fifo.u_wr_gray_sync.meta*/D}]
# FIFO words and handshake synchronizers, one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_stk_full] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_stk_full] -to [get_clocks clk_core]

# Rate mux
# The branch enables are synchronized into both source clocks. Bound each
# crossing by one period of the receiving clock.
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks clk_stk_full] -to [get_clocks clk_stk_red]
set_false_path -hold -from [get_clocks clk_stk_full] -to [get_clocks clk_stk_red]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_stk_red] -to [get_clocks clk_stk_full]
set_false_path -hold -from [get_clocks clk_stk_red] -to [get_clocks clk_stk_full]
