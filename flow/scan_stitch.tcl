# Scan stitch by location

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
read_constraints $::env(SDC) $build/logs/scan_stitch_sdc.log
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the scan flops, in any size that the placer's repair gave them
set scan_masters {}
foreach twin [dict values $scan_flop_map] {
  lappend scan_masters [regsub {x[0-9]+$} $twin x]*
}
set scan_flops {}
foreach inst [$block getInsts] {
  foreach pattern $scan_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend scan_flops [$inst getName]
      break
    }
  }
}

# Sort each flop into the chain of its clock tree
set domain {}
foreach chain $scan_chains {
  lassign $chain name inputs outputs clocks
  foreach clock [get_clocks $clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set flop [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $domain $flop] && [dict get $domain $flop] ne $name} {
        error "flop $flop is clocked by the trees of two chains"
      }
      dict set domain $flop $name
    }
  }
}
set members {}
foreach chain $scan_chains {
  dict set members [lindex $chain 0] {}
}
foreach flop $scan_flops {
  if {![dict exists $domain $flop]} {
    error "scan flop $flop is on no chain's clock"
  }
  dict lappend members [dict get $domain $flop] [$block findInst $flop]
}

# Split each chain's flops into strips, one per scan port, and stitch them
set report [open $build/reports/scan_chains_placed.txt w]
set band [expr {round($scan_band * $dbu)}]
foreach chain $scan_chains {
  lassign $chain name inputs outputs clocks
  set flops {}
  foreach item [lsort -integer -index 0 [lmap flop [dict get $members $name] {
    list [lindex [$flop getLocation] 0] $flop
  }]] {
    lappend flops [lindex $item 1]
  }
  set count [llength $inputs]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set order [serpentine [lmap flop [lrange $flops $first $last] {concat [$flop getLocation] [list $flop]}] $band]
    set order [end_off_synchronizer $order $sync_first_stage]
    set input [lindex $inputs $k]
    set output [lindex $outputs $k]

    # Feed the first flop from the scan input
    set port [$block findBTerm $input]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $input]
      $port connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # Drive the scan output from the last flop, and drop the tie cell that held it
    set port [$block findBTerm $output]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        } else {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads == 0} {
        foreach inst $drivers {
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }

    # Record the order and how often each bit is inverted on its way in
    set length [llength $order]
    puts "Chain $input to $output: $length flops ($name tree)"
    puts $report "chain $name $input $output $length inverted [expr {$length % 2}]"
    set position 0
    foreach flop $order {
      puts $report "  $position [$flop getName] [expr {$position % 2}]"
      incr position
    }
  }
}
close $report

# Buffer every data port, scan ports included now that they are connected,
# so that no port meets logic bare. Ports that run straight to a partition's
# own buffered pins are held out.
set_dont_use $dont_use_cells
set held_nets {}
if {[llength $unbuffered_ports] > 0} {
  set held_nets [get_nets -of_objects [get_ports $unbuffered_ports]]
  set_dont_touch $held_nets
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
if {[llength $held_nets] > 0} {
  unset_dont_touch $held_nets
}

# Buffer the inputs that buffer_ports passes over, such as raw resets that
# reach only asynchronous pins
set held_ports [get_ports -quiet $unbuffered_ports]
foreach port [all_inputs] {
  if {[lsearch -exact $held_ports $port] >= 0 || [string match clk_* [get_full_name $port]]} {
    continue
  }
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [get_full_name $port]
    puts "Buffering input $name, which buffer_ports passed over"
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name [regsub -all {[][]} ${name}_input _] -net_name [regsub -all {[][]} ${name}_buffered _]
  }
}

# Keep the wire between each buffered port and its buffer as it is, since
# later repairs would otherwise move loads back onto the port
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch -exact $held_ports $port] >= 0} {
    continue
  }
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![string match clk_* [$net getName]]} {
    lappend port_nets [get_nets [$net getName]]
  }
}
set_dont_touch $port_nets

write_db $::env(OUT_DB)
