# Routed partition SDF

source $::env(FLOW_DIR)/kit.tcl
set out $::env(OUT_DIR)

# Read the routed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# Time the clocks through the built trees. The derates are dropped, so that
# the arrivals below match the corner's own delays in the SDF.
read_constraints $::env(SDC) $out/sdc_$corner.log
unset_timing_derate
set_propagated_clock [all_clocks]

# Extract the routed wires and time on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ssu_port_$corner.spef
read_spef $out/ssu_port_$corner.spef

# Report the stack clock insertion at the stack flops
report_clock_latency -clocks {clk_stk_full_gated clk_stk_red_gated} -scenes $corner -digits 1

# Report the mean clk_core arrival at the partition's flops, from the SDF
# column that the simulation takes at this corner
set column [dict get {slow max fast min} $corner]
set sinks [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins]
set total 0.0
foreach pin $sinks {
  set total [expr {$total + [get_property $pin arrival_${column}_rise]}]
}
set core_lead [expr {$total / [llength $sinks]}]
puts [format "Core clock mean arrival: %.1f ps over %d flops (%s delays)" $core_lead [llength $sinks] $column]

# Report the full-rate rise and fall delays to the mux output
set mux_output [get_pins -of_objects [get_nets u_rate_mux.u_stack_clock_mux.clk_out] -filter "direction == output"]
if {[llength $mux_output] != 1} {
  error "the rate mux output net has [llength $mux_output] drivers"
}
with_output_to_variable arrivals [list report_arrival -scene $corner -digits 3 $mux_output]
puts $arrivals
set number {(-?[0-9.]+)}
if {![regexp "\\(clk_stk_full_gated \\^\\) r $number:$number" $arrivals -> rise_min rise_max] ||
    ![regexp "\\(clk_stk_full_gated v\\) r \\S+ f $number:$number" $arrivals -> fall_min fall_max]} {
  error "no clk_stk_full_gated arrival at the rate mux output"
}
set half_period [expr {[get_property [get_clocks clk_stk_full] period] / 2.0}]
set rise [set rise_$column]
set fall [expr {[set fall_$column] - $half_period}]
puts [format "Full-rate delay to the mux output: rise %.1f ps, fall %.1f ps" $rise $fall]

# Write the delays of this corner
write_sdf -scene $corner -no_timestamp -digits 3 $::env(SDF)
puts "Wrote $::env(SDF)"

# Hand the simulation its delays as plusargs
set file [open $::env(TIMING_ARGS) w]
puts $file [format "+core_clock_lead_ps=%.1f +mux_rise_ps=%.1f +mux_fall_ps=%.1f" $core_lead $rise $fall]
close $file
