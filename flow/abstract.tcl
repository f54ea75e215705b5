# Partition abstract

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl

# Write the outline, pins and blockages
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# Write the timing view of this session's one corner, on the routed wires
# and the built clock tree
if {[info exists ::env(OUT_LIB)]} {
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC) $build/logs/abstract_${corner}_sdc.log
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/reports/abstract_$corner.spef
  read_spef $build/reports/abstract_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name [[ord::get_db_block] getName] $::env(OUT_LIB)
}
