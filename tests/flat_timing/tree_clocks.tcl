# Clocks of the trees behind the muxes

# Each tree behind a rate or test clock mux is named as a generated clock on
# the mux output, so that its sinks are told apart from the flops on the
# mux's own source clocks. The generated clock keeps the arrival from its
# master's port, so an arrival at a sink is the insertion from the block's
# pin, muxes included.
proc tree_clock {name pin expected} {
  set found [lsort -unique [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]]
  if {[llength $found] != 1 || $found ne $expected} {
    error "$pin takes {$found}, not $expected alone"
  }
  set master [get_clocks $found]
  set sources [get_property $master sources]
  if {[llength $sources] != 1} {
    error "$found has [llength $sources] sources, not one"
  }
  create_generated_clock -name $name -source $sources -master_clock $master -combinational [get_pins $pin]
  puts "Tree clock $name: $found at $pin"
}

set tree_mode $::env(MODE)
set stack_mux_pin u_rate_mux.u_stack_clock_mux.u_output/Y

# Take each copy's stack clock from the top's pins of the same port number
foreach copy $copies {
  if {![regexp {(\d+)$} $copy -> number]} {
    error "$copy: no port number in the name"
  }
  switch $tree_mode {
    func_full { set source clk_stk_full_$number }
    func_reduced { set source clk_stk_red_$number }
    scan_shift { set source clk_scan }
    default { error "no tree clocks for $tree_mode" }
  }
  tree_clock stack_tree_$number $copy/$stack_mux_pin $source
}

# Name the top's core and register trees in shift, where both take the scan clock
if {$tree_mode eq "scan_shift"} {
  tree_clock core_tree u_core_clock_mux.u_mux/Y clk_scan
  tree_clock register_tree u_reg_clock_mux.u_mux/Y clk_scan
}
