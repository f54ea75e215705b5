# Scan shift case on the scan flops

# Return what a command prints. An error in the command stops the session
# here, since with_output_to_variable would hide it.
proc shift_output {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Move the shift case from the scan_en port to the scan flops' SE pins. The
# timer passes no rising edge through a clock gate whose test enable is held
# at 1, so a case on the port would leave every gated register unclocked. A
# partition read as a view keeps the case on its scan_en pin, since the
# partition's own sessions time the gates inside it. SHIFT_CASE=port leaves
# the case on the port, where the mode's constraints put it, and the check
# then fails on any netlist with a gated register.
proc shift_case {} {
  set place flops
  if {[info exists ::env(SHIFT_CASE)] && $::env(SHIFT_CASE) ne ""} {
    set place $::env(SHIFT_CASE)
  }
  if {$place ni {flops port}} {
    error "SHIFT_CASE=$place, not flops or port"
  }

  # Check that the constraints read hold scan_en at 1
  set port [get_ports scan_en]
  set constant [shift_output {report_constant $port}]
  if {![regexp {case=1\s*$} $constant]} {
    error "scan_en is not held at 1 by case analysis ([string trim $constant]), so these are not shift constraints"
  }

  # Hold the scan flops in shift and leave the gates' test enables free
  if {$place eq "flops"} {
    set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
    if {[llength $flops] == 0} {
      error "no scan flops to hold in shift"
    }
    set scan_enables [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    set views [get_pins -quiet -hierarchical -filter "is_hierarchical == 0" */scan_en]
    unset_case_analysis $port
    set_case_analysis 1 [concat $scan_enables $views]
    puts "Shift case: scan_en at 1 on [llength $scan_enables] scan flops and [llength $views] partition views,\
      not on the port"
  } else {
    puts "Shift case: scan_en at 1 on the port (SHIFT_CASE=port), so gated registers get no clock"
  }
  shift_clock_check
}

# Fail on any register clock pin that misses an edge of its clock, and on
# any unconstrained endpoint. Shift stops no register on purpose, because
# test_mode puts the scan clock on every tree and the rate mux synchronizers
# keep their stack clocks. The clock gates' test enables are the one
# exception among the endpoints, since scan_en stays at 1 through the shift
# and no input delay is given for it.
proc shift_clock_check {} {
  set registers 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    incr registers
    set missing [expr {[llength [get_property $pin clocks]] == 0}]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        set missing 1
      }
    }
    if {$missing} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "Shift clocks: $registers register clock pins, [llength $unclocked] without both edges of a clock"

  # Read the timer's own count of unclocked registers and unconstrained endpoints
  set text [shift_output {check_setup -verbose -no_clock -unconstrained_endpoints}]
  set lists {unclocked {} unconstrained {}}
  set counts {unclocked 0 unconstrained 0}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (unclocked|unconstrained) } $line -> count section]} {
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict lappend lists $section $name
    } elseif {[string trim $line] ne ""} {
      error "check_setup printed a line that this check can't read: $line"
    }
  }
  dict for {section count} $counts {
    if {$count != [llength [dict get $lists $section]]} {
      error "check_setup counts $count $section pins but lists [llength [dict get $lists $section]]"
    }
  }

  # Set the clock gates' test enables apart
  set test_enables 0
  set unconstrained {}
  foreach name [dict get $lists unconstrained] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "SE" &&
        [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr test_enables
    } else {
      lappend unconstrained $name
    }
  }
  set unclocked_setup [dict get $lists unclocked]
  puts "Shift clocks: [llength $unclocked_setup] unclocked register pins and [llength $unconstrained]\
    unconstrained endpoints in check_setup, besides $test_enables clock gate test enables"

  set faults 0
  foreach {label names} [list "no clock edge" $unclocked "unclocked in check_setup" $unclocked_setup \
    "unconstrained" $unconstrained] {
    foreach name [lrange $names 0 9] {
      puts "Shift clocks: $label: $name"
    }
    if {[llength $names] > 10} {
      puts "Shift clocks: $label: [expr {[llength $names] - 10}] more"
    }
    incr faults [llength $names]
  }
  if {$faults > 0} {
    error "shift leaves [llength $unclocked] register clock pins without a clock and\
      [expr {[llength $unclocked_setup] + [llength $unconstrained]}] pins unclocked or unconstrained"
  }
  puts "Shift clocks: every register clocked, every endpoint constrained"
}
