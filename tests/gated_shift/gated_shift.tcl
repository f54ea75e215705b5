# Shift timing of the gated test block

set flow_folder [file normalize [file join [file dirname [info script]] .. .. flow]]
set start [clock seconds]
proc progress {text} {
  puts "[expr {[clock seconds] - $::start}] s: $text"
}

# Read the slow corner's LVT cells
set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE} {
  read_liberty [lindex [lsort [glob $lib_folder/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]] 0]
}
read_liberty $lib_folder/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
progress "libraries read"

# Read the block and its shift constraints, and free the clock gates' test
# enables
read_verilog $::env(NETLIST)
link_design gated_shift
read_sdc $::env(MODE_SDC)
source $flow_folder/shift_case.tcl
shift_case
set_propagated_clock [all_clocks]
progress "constraints read"

# Write every endpoint's worst setup and hold path
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 2 > $report
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 2 >> $report
report_checks -path_delay min_max -group_path_count 100 -format full_clock_expanded -digits 2 >> $report
progress "paths written to $report"
