# Global placement

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Time at the slow corner, with the variation that the constraints set
read_constraints $::env(SDC) $build/logs/global_place_sdc.log
check_endpoints $build/logs/global_place_setup.log

# Spread the cells, weighted by timing
global_placement -timing_driven -density $place_density {*}$global_place_options

# Check macros and supplies, and report
check_macros
check_supplies 0
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
