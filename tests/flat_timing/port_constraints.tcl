# Partition constraints in a flat session

# The top's constraints see each partition through its view, so they leave
# out the crossings inside it. Restate the internal statements of
# constraints/ssu_port/MODE.sdc for every copy, on the top's clocks that reach
# the copy's pins, and keep them in step with those files. The port
# statements of the partition give way to the top's own.
set mode $::env(MODE)
if {$mode ni {func_full func_reduced scan_shift}} {
  error "Partition constraints: no statements for mode $mode"
}

# Name the clocks on a copy's clock pin, from the cell pins inside
proc pin_clocks {copy pin} {
  set names {}
  foreach leaf [get_pins -of_objects [get_nets $copy/$pin]] {
    lappend names {*}[lmap clock [get_property $leaf clocks] { get_name $clock }]
  }
  return [lsort -unique $names]
}

# Scan shift: test_mode puts the scan clock on every tree inside a copy,
# and the stack clocks run only the rate mux's branch enable synchronizers.
# Restate the rate mux statements of the partition's scan_shift.sdc on the
# copy's own stack clocks: each crossing is bound by one period of the
# receiving clock, at most the partition's longest crossing bound.
if {$mode eq "scan_shift"} {
  set scan [get_clocks clk_scan]
  foreach copy $copies {
    set full [pin_clocks $copy clk_stk_full]
    set reduced [pin_clocks $copy clk_stk_red]
    if {[llength $full] != 1 || [llength $reduced] != 1} {
      error "$copy: stack clock pins take {$full} and {$reduced}, not one clock each"
    }
    set full [get_clocks $full]
    set reduced [get_clocks $reduced]
    set_max_delay 1250 -ignore_clock_latency -from [list $scan $reduced] -to $full
    set_false_path -hold -from [list $scan $reduced] -to $full
    set_max_delay 1666.7 -ignore_clock_latency -from [list $scan $full] -to $reduced
    set_false_path -hold -from [list $scan $full] -to $reduced
    set_max_delay 1666.7 -ignore_clock_latency -from [list $full $reduced] -to $scan
    set_false_path -hold -from [list $full $reduced] -to $scan
  }
  puts "Partition constraints: $mode, [llength $copies] copies"
  return
}

# Find every copy's clocks before the case analysis below, so that the
# clocks are propagated once
foreach copy $copies {
  set copy_clocks($copy) [lmap pin {clk_core clk_stk_full clk_stk_red} { pin_clocks $copy $pin }]
}

foreach copy $copies {
  lassign $copy_clocks($copy) core full reduced
  if {[llength $core] != 1 || [llength $full] != 1 || [llength $reduced] != 1} {
    error "$copy: clock pins take {$core}, {$full} and {$reduced}, not one clock each"
  }
  set core [get_clocks $core]
  if {$mode eq "func_full"} {
    set stack [get_clocks $full]
    set stack_period 1250
    set idle_gate u_gate_red
  } else {
    set stack [get_clocks $reduced]
    set stack_period 1666.7
    set idle_gate u_gate_full
  }

  # Switch the idle branch of the rate mux off
  set_case_analysis 0 [get_pins $copy/u_rate_mux.$idle_gate.u_icg/ENA]

  # Bound the core to stack pointers and words by one stack period
  set core_to_stack [get_pins "$copy/u_cmd_fifo.u_wr_gray_sync.meta*/D $copy/u_wr_fifo.u_wr_gray_sync.meta*/D \
    $copy/u_rd_fifo.u_rd_gray_sync.meta*/D"]
  set_max_delay $stack_period -ignore_clock_latency -to $core_to_stack
  set_false_path -hold -to $core_to_stack
  set_max_delay $stack_period -ignore_clock_latency -from $core -to $stack
  set_false_path -hold -from $core -to $stack

  # Bound the stack to core pointers and words by one core period
  set stack_to_core [get_pins "$copy/u_cmd_fifo.u_rd_gray_sync.meta*/D $copy/u_wr_fifo.u_rd_gray_sync.meta*/D \
    $copy/u_rd_fifo.u_wr_gray_sync.meta*/D"]
  set_max_delay 1000 -ignore_clock_latency -to $stack_to_core
  set_false_path -hold -to $stack_to_core
  set_max_delay 1000 -ignore_clock_latency -from $stack -to $core
  set_false_path -hold -from $stack -to $core
}
puts "Partition constraints: $mode, [llength $copies] copies"
