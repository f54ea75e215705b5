# Routed ECO

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/eco_sdc.log
set_propagated_clock [all_clocks]

# Time the routed wires at each corner
set spef $build/reports/eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "Routed slack before the ECO: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# A level may give the ECO the port budgets of a further mode in
# ECO_EXTRA_SDC, whose hold it repairs after the rest with a margin of its
# own, ECO_EXTRA_HOLD_MARGIN in ps (the file says why)
set extra_sdc ""
if {[info exists ::env(ECO_EXTRA_SDC)]} {
  set extra_sdc $::env(ECO_EXTRA_SDC)
  set eco_extra_hold_margin $::env(ECO_EXTRA_HOLD_MARGIN)
}

# Pass the database on untouched when every slack keeps its margin. It is copied rather
# than written, because the extraction has dropped the router's patches.
if {$extra_sdc eq "" && $setup_slack >= $setup_margin && $hold_slack >= $eco_hold_margin} {
  puts "ECO: nothing to repair"
  file copy -force $::env(IN_DB) $::env(OUT_DB)
  exit
}

# Repair on the extracted wires, then route the changes and fill again
remove_fillers
if {[info exists eco_repair_price]} {
  set_repair_price $eco_repair_price
}
global_route -start_incremental
if {[info exists eco_repair_design] && $eco_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $eco_hold_margin
if {$extra_sdc ne ""} {
  read_constraints $extra_sdc $build/logs/eco_extra_sdc.log
  puts [format "Hold slack with %s: %.1f ps" [file tail $extra_sdc] [worst_slack -min]]
  repair_hold $eco_extra_hold_margin
}

# Legalize the repair's cells, route the changes, fill again and write the
# database
source $::env(FLOW_DIR)/route_changes.tcl
route_changes $build/reports/eco_drc.rpt

# Routing the changes moves wires. A level that sets ECO_SECOND_SETUP times
# them again and, where setup fell short of its margin, repairs it once
# more, sizing and buffering only what needs it, and routes that change in
# turn. The database is written before the extraction, which drops the
# router's patches; the second detailed route checks every net and mends
# them.
if {![info exists ::env(ECO_SECOND_SETUP)]} {
  exit
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set setup_slack [worst_slack -max]
puts [format "Setup slack after the routed repairs: %.1f ps" $setup_slack]
if {$setup_slack < $setup_margin} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  route_changes $build/reports/eco_drc.rpt
}
