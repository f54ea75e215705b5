# Final views and reports

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl

# Write the database, the DEF and the netlist without fill and taps
set final [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $final.def
write_verilog -remove_cells $physical_cells $final.v

# Report timing and the clock trees on the extracted wires
set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/final_sdc.log
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/final.spef
read_spef $build/reports/final.spef
report_clock_trees $build/reports/final_clocks.txt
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
