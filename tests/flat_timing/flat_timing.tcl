# Flat timing of the top and its partitions at one corner

set flow_folder [file normalize [file join [file dirname [info script]] .. .. flow]]
set start [clock seconds]
proc progress {text} {
  puts "[expr {[clock seconds] - $::start}] s: $text"
}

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

# Read the SRAMs, which have a typical view only
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
report_units
progress "libraries read"

# Link the top with the partition's routed netlist as a module, not its view
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set copies [lsort [lmap cell [get_cells -filter "ref_name == $::env(PORT)"] { get_full_name $cell }]]
puts "Partition copies: $copies"

# Read the extracted wires of the top and of every partition copy
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(PORT_SPEF)
}
report_parasitic_annotation
progress "parasitics read"

# Read the mode's constraints as after the clock tree, so that the port
# budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
if {$::env(PORT_CONSTRAINTS) ne ""} {
  source $::env(PORT_CONSTRAINTS)
}

# Free the clock gates' test enables in shift. Note that the port budgets
# were set at the read from the mean arrival of the ungated registers alone,
# since the gated ones had no rising edge then.
if {$::env(MODE) eq "scan_shift"} {
  source $flow_folder/shift_case.tcl
  shift_case
}
if {[info exists ::env(CLOCK_SCRIPT)]} {
  source $::env(CLOCK_SCRIPT)
}
set_propagated_clock [all_clocks]
progress "constraints read"

# Write each clock's arrival at every register clock pin, at its active
# edge, to the table of the same place in ARRIVALS, or report the worst setup
# and hold slack and the worst path of each group
if {[info exists ::env(ARRIVALS)]} {
  foreach name $::env(ARRIVAL_CLOCK) table $::env(ARRIVALS) {
    set clock [get_clocks $name]
    set stream [open $table w]
    puts $stream "pin\tcell\tedge\tearly\tlate\tclocks"
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set clocks [lmap other [get_property $pin clocks] { get_name $other }]
        puts $stream [join [list [get_full_name $pin] $cell $edge [get_property $pin arrival_min_$edge] \
          [get_property $pin arrival_max_$edge] [join $clocks ,]] "\t"]
      }
    }
    close $stream
    report_clock_latency -clocks $clock -digits 2
  }
  progress "arrivals written"
} else {
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -max -digits 2
  report_tns -min -digits 2
  progress "slack reported"
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 2
  report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 2
  progress "paths reported"
}
