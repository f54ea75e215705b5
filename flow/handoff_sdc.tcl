# Mode constraints on a routed level

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
source $platform/setRC.tcl
set start [clock seconds]
proc progress {text} {
  puts "[expr {[clock seconds] - $::start}] s: $text"
}

# Read each corner's extracted wires
proc read_wires {} {
  foreach corner_name $::corners {
    read_spef -corner $corner_name [dict get $::env(SPEF_FILES) $corner_name]
  }
}
read_wires
progress "wires read at corners $corners"

# Read the mode's constraints behind the built tree, so that the port budgets
# count from the mean register arrival, and log what the read prints
set ::clock_tree_built 1
log_begin $::env(READ_LOG)
read_sdc $::env(MODE_SDC)
log_end
set_propagated_clock [all_clocks]

# Read the wires again, because the loads that the constraints set are timed
# wrongly until then
read_wires
progress "constraints read from $::env(MODE_SDC)"

# Write the constraints as the timer holds them, every helper call resolved
if {[info exists ::env(OUT_SDC)]} {
  write_sdc $::env(OUT_SDC)
  progress "constraints written to $::env(OUT_SDC)"
}

# Free the clock gates' test enables in shift. The constraints are written
# first, so that the hand-off keeps the case on the scan_en port.
if {$::env(MODE) eq "scan_shift"} {
  source $::env(FLOW_DIR)/shift_case.tcl
  shift_case
}

# Write the worst setup and hold slack of each path group at every corner.
# A group heading without exactly one parsed endpoint line stops the run.
set table [open $::env(SLACK_TABLE) w]
puts $table "corner\tcheck\tgroup\tslack\tendpoint"
foreach corner_name $corners {
  foreach {delay check} {max setup min hold} {
    with_output_to_variable text \
      [list report_checks -path_delay $delay -group_path_count 1 -format end -corner $corner_name -digits 3]
    set group ""
    set rows 0
    foreach line [split $text "\n"] {
      if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> heading]} {
        if {$group ne "" && $rows != 1} {
          error "group $group at $corner_name has $rows endpoint lines"
        }
        set group $heading
        set rows 0
      } elseif {[regexp {^(\S+) .*\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $line -> endpoint slack]} {
        if {$group eq ""} {
          error "endpoint line outside a group: $line"
        }
        puts $table [join [list $corner_name $check $group $slack $endpoint] "\t"]
        incr rows
      }
    }
    if {$group eq "" || $rows != 1} {
      error "no complete $check report at $corner_name"
    }
  }
}
close $table
progress "slack of each group written to $::env(SLACK_TABLE)"
