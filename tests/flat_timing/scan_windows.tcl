# Scan shift hold windows inside each partition copy, in a flat session
#
# Sourced by flat_timing.tcl (CLOCK_SCRIPT) after the shift constraints. In
# shift each partition's stack trees take the scan clock from its clk_scan
# pin and its core tree from its clk_core pin, so the hold paths between the
# two trees, both ways, set how far apart the two pins' arrivals may lie.
# For every copy this prints the worst hold path from the stack trees to the
# core tree and back, and then ends the session.
set_propagated_clock [all_clocks]

# Register cells that a clock net reaches through buffers and inverters
proc tree_registers {net_name} {
  set registers {}
  set nets [list $net_name]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_full_name [get_nets -of_objects $output]]
        }
      } else {
        lappend registers [get_full_name $cell]
      }
    }
  }
  return $registers
}

foreach copy $copies {
  set stack_net [get_full_name [get_nets -of_objects [get_pins $copy/u_rate_mux.u_stack_clock_mux.u_output/Y]]]
  set stack [get_cells [tree_registers $stack_net]]
  set core [get_cells [tree_registers $copy/clk_core]]
  puts "Trees $copy: [llength $stack] stack tree cells, [llength $core] core tree cells"
  foreach {direction from to} [list stack_to_core $stack $core core_to_stack $core $stack] {
    foreach path [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
      puts [format "Window %s %s %.2f %s %s" $copy $direction [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
exit
