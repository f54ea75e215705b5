# Clock latency of one mode at one corner

# Read the kit's libraries of the corner in the flavors that the layout uses
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag $::env(CORNER_TAG)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_folder/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty [lindex [glob $lib_folder/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_*.lib.gz] 0]

# Read the routed netlist, the mode's constraints and the extracted wires
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# Name the stack tree behind the rate and test muxes as a clock of its own,
# so that the mux's select flops on the source clocks stay out of its skew.
# The timer reports a combinational generated clock's network latency from
# the master's pin, so that figure is the insertion from the stack pin with
# the muxes included.
create_generated_clock -name stack_tree -source [get_ports $::env(STACK_CLOCK_PORT)] \
  -combinational [get_pins $::env(STACK_MUX_PIN)]
set_propagated_clock [all_clocks]
report_clock_latency -clocks {stack_tree clk_core} -digits 1
