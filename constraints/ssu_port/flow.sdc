# Port partition, layout flow

# Clocks
# The stack side takes its clock behind the rate mux, so each gated branch
# gets a clock of its own there. The scan clock reaches both trees, so
# placement and hold repair see every mode at once.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_stk_full -period 1250 [get_ports clk_stk_full]
create_clock -name clk_stk_red -period 1666.7 [get_ports clk_stk_red]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
# The top drives the scan clock into clk_core too. A clock of its own there
# keeps the partition's timing view from relating core-side pins to clk_scan.
create_clock -name clk_scan_core -period 10000 -add [get_ports clk_core]
# Name each branch at its clock gate output, so that the two branches can be
# kept apart behind the rate mux while their synchronizers stay timed.
create_generated_clock -name clk_stk_full_gated -source [get_ports clk_stk_full] -divide_by 1 [get_pins {u_rate_mux.u_gate_full.u_icg/GCLK}]
create_generated_clock -name clk_stk_red_gated -source [get_ports clk_stk_red] -divide_by 1 [get_pins {u_rate_mux.u_gate_red.u_icg/GCLK}]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks {clk_stk_full clk_stk_full_gated}]
set_clock_uncertainty -setup 50 [get_clocks {clk_stk_red clk_stk_red_gated}]
set_clock_uncertainty -setup 300 [get_clocks {clk_scan clk_scan_core}]
set_clock_uncertainty -hold 10 [all_clocks]
# In shift the stack trees take the scan clock at clk_scan and the core tree
# at clk_core, behind the top's core tree, so the crossings between the two
# trees see a skew between those pins that the partition can't know. The
# top's scan branch to clk_scan is a chain of small clock buffers, whose
# delay roughly halves from the slow corner to the fast one, while the core
# tree ahead of clk_core, large buffers on long wires, loses about a third:
# a branch set for the slow corner brings clk_scan early at the fast one.
# Repair the hold of crossings from the stack trees to the core tree with
# 50 ps more, so that the top can set each branch for the slow corner and
# keep the fast one; the other way keeps 10 ps more.
set_clock_uncertainty -hold 60 -from [get_clocks clk_scan] -to [get_clocks clk_scan_core]
set_clock_uncertainty -hold 20 -from [get_clocks clk_scan_core] -to [get_clocks clk_scan]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core side
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {core_* drain_* rate_*}]
set core_outputs [get_ports -filter "direction == output" {core_* drain_* flush_* rate_*}]
set_input_delay {*}$core_clock -max 500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Stack side, against either branch of the stack clock
# Close 30 ps inside each stack budget, which the top's port buffer and the
# wire from the die edge take from it
# The layout times its fast corner with the slow library's port driver,
# whose slower edge made hold at the stack inputs read about 30 ps better
# than sign-off's, so their earliest arrival here is 35 ps before the edge
set stack_inputs [get_ports -filter "direction == input" stk_*]
set stack_outputs [get_ports -filter "direction == output" stk_*]
set_input_delay -clock clk_stk_full_gated -max 720 $stack_inputs
set_input_delay -clock clk_stk_full_gated -min -35 $stack_inputs
set_input_delay -clock clk_stk_red_gated -max 945 -add_delay $stack_inputs
set_input_delay -clock clk_stk_red_gated -min -35 -add_delay $stack_inputs
set_output_delay -clock clk_stk_full_gated -max 720 $stack_outputs
set_output_delay -clock clk_stk_full_gated -min 0 $stack_outputs
set_output_delay -clock clk_stk_red_gated -max 945 -add_delay $stack_outputs
set_output_delay -clock clk_stk_red_gated -min 0 -add_delay $stack_outputs

# Scan ports
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min -35 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]
# Outside shift each chain output carries the state of its last flop, on the
# chain's own tree, so it also gets the budget of that side
set_output_delay {*}$core_clock -max 500 -add_delay [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 -add_delay [get_ports {scan_out[0]}]
set_output_delay -clock clk_stk_full_gated -max 720 -add_delay [get_ports {scan_out[1]}]
set_output_delay -clock clk_stk_full_gated -min 0 -add_delay [get_ports {scan_out[1]}]
set_output_delay -clock clk_stk_red_gated -max 945 -add_delay [get_ports {scan_out[1]}]
set_output_delay -clock clk_stk_red_gated -min 0 -add_delay [get_ports {scan_out[1]}]

# Scan controls
# The tester drives scan_en and test_mode on the scan clock, scan_en between
# shift and capture and test_mode only as a test starts or ends, and holds
# both low in functional use. Give them the shift budget of the scan data.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$scan_clock -max 4000 $scan_controls
set_input_delay {*}$scan_clock -min 0 $scan_controls

# Test clock mux
# test_mode switches the stack clock mux only while the tester holds every
# clock stopped, as a test starts or ends, so no clock edge meets a change of
# its select. The gating checks at the select pins would time a switch under
# a running clock that never happens, so they are disabled on the mux gates.
set_disable_inferred_clock_gating [get_cells {u_rate_mux.u_stack_clock_mux.u_functional
  u_rate_mux.u_stack_clock_mux.u_scan u_rate_mux.u_stack_clock_mux.u_output}]

set stack_gate_enables [get_pins {u_rate_mux.u_gate_full.u_icg/SE u_rate_mux.u_gate_red.u_icg/SE}]
# scan_en also opens the rate mux's two clock gates, which run on the stack
# source clocks. It changes only in test mode, while the stack clock mux
# takes clk_scan and nothing uses the gated branches, so these gates see it
# as a static control. Bound it by one scan period, like its other loads,
# in place of the crossing bounds between those clocks, and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to $stack_gate_enables
set_false_path -hold -from [get_ports scan_en] -to $stack_gate_enables
# test_mode also holds the branch enable synchronizers of the rate mux
# released, on the stack source clocks. It changes only while every clock is
# stopped, so bound it by one scan period there as well, and drop hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks {clk_stk_full clk_stk_red}]
set_false_path -hold -from [get_ports test_mode] -to [get_clocks {clk_stk_full clk_stk_red}]

# Resets
# Bound each raw reset by one period of the fastest clock it reaches, and
# drop its hold check, because it is asserted at any time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_stk_n]
set_false_path -hold -from [get_ports rst_stk_n]
# The raw stack reset also gates the stack-side valid and ready outputs,
# which the controller takes one stack period later.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_stk_n] -to $stack_outputs

# Exclusive clocks
# Only one branch of the rate mux runs at a time, and the two meet only at
# its output.
set_clock_groups -physically_exclusive -group clk_stk_full_gated -group clk_stk_red_gated
# The test muxes select the scan clock or the functional clocks, and the scan
# clock never runs in functional use, so no path joins them.
set_clock_groups -logically_exclusive -group {clk_scan clk_scan_core} -group {clk_core clk_stk_full_gated clk_stk_red_gated}

# Crossings
# FIFO pointers, FIFO words, handshake and branch enable synchronizers, each
# bounded by one period of the receiving clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_stk_full_gated clk_stk_red_gated}] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_stk_full_gated clk_stk_red_gated}] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_core clk_stk_red}] -to [get_clocks clk_stk_full_gated]
set_false_path -hold -from [get_clocks {clk_core clk_stk_red}] -to [get_clocks clk_stk_full_gated]
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks {clk_core clk_stk_full}] -to [get_clocks clk_stk_red_gated]
set_false_path -hold -from [get_clocks {clk_core clk_stk_full}] -to [get_clocks clk_stk_red_gated]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk_stk_red clk_stk_red_gated clk_scan}] -to [get_clocks clk_stk_full]
set_false_path -hold -from [get_clocks {clk_stk_red clk_stk_red_gated clk_scan}] -to [get_clocks clk_stk_full]
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks {clk_stk_full clk_stk_full_gated clk_scan}] -to [get_clocks clk_stk_red]
set_false_path -hold -from [get_clocks {clk_stk_full clk_stk_full_gated clk_scan}] -to [get_clocks clk_stk_red]
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks {clk_stk_full clk_stk_red}] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks {clk_stk_full clk_stk_red}] -to [get_clocks clk_scan]
