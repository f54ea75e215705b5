# Clock trees and repair

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Estimate clock wires on the layer that the router gives them
set_wire_rc -clock -layer $clock_wire_layer

read_constraints $::env(SDC) $build/logs/clock_tree_sdc.log
estimate_parasitics -placement

# Build the core tree and one stack tree behind the rate mux. The clock
# gates are leaves of these trees and drive their flops bare: a net behind a
# gate that the builder is given gets a tree of its own, which it does not
# balance against the rest, and 440 such nets put 150 ps of skew on the
# stack tree. The builder copies and sizes the gates by load instead.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
puts "Clock gates: $gate_count, leaves of the trees"
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
set gate_cells [get_lib_cells $clock_gate_cells]
unset_dont_use $gate_cells
clock_tree_synthesis -clk_nets $clock_tree_nets -clone_clock_gates \
  -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options {*}[flow_option CTS_ARGS]
set_dont_use $gate_cells
set_propagated_clock [all_clocks]

# Buffer each stack source pin, which else drives its synchronizer flops bare
foreach name $clock_source_nets {
  insert_buffer -buffer_cell $clock_source_buffer -net [get_nets $name] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Stitch the chains again by leaf
source $::env(FLOW_DIR)/scan_order.tcl
detailed_placement
report_cts -out_file $build/reports/clock_tree_cts.rpt

# Time the ports against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/clock_tree_sdc_built.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and load, then setup and hold at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
check_supplies

# Report the trees and timing
estimate_parasitics -placement
report_clock_trees $build/reports/clock_tree.txt
report_design_area
foreach corner_name $corners {
  puts "Corner $corner_name"
  report_checks -path_delay max -group_path_count 1 -format end -corner $corner_name
  report_checks -path_delay min -group_path_count 1 -format end -corner $corner_name
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
