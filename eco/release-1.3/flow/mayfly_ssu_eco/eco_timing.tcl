# Timing of the functional ECO

source $::env(FLOW_DIR)/kit.tcl

read_db $::env(IN_DB)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Time the result on its extracted wires. The patch adds loads to nets of
# the register block, some of which also run to the walker on the bounded
# register-to-core paths, so setup is taken back to its margin by swaps to
# the other threshold flavor of the same footprint, which move no wire. The
# extraction drops the router's patches, so the swaps are written as a list
# that the next stage applies to the routed database.
set ::clock_tree_built 1
read_constraints $::env(SDC) $build/logs/eco_timing_sdc.log
set_propagated_clock [all_clocks]
set spef $build/reports/eco_timing.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "ECO: routed slack setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format end
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
    -setup_margin $eco_setup_margin
}
set swaps [open $::env(OUT_SWAPS) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "threshold swaps: a new cell $name"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $swaps "$name [[$inst getMaster] getName]"
    incr count
  }
}
close $swaps
puts [format "ECO: threshold swaps of %d cells, setup slack %.1f ps, hold slack %.1f ps" \
  $count [worst_slack -max] [worst_slack -min]]
