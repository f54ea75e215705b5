# Partition abstract

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl

# Write the outline, pins and blockages
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# Write the timing view of this session's one corner
if {[info exists ::env(OUT_LIB)]} {
  read_constraints $::env(VIEW_SDC) $build/logs/abstract_${corner}_sdc.log
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUT_LIB)
}
