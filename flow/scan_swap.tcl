# Scan flop swap

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Replace each flop by its scan twin under the same name and region, with SE
# on scan_en. SI takes the flop's own QN until the chains are stitched, so
# that no endpoint is left open in the meantime.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $base]} {
    if {[$master isSequential] && ![string match ICG* $base]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_map $base]$suffix]
  set name [$inst getName]
  set region [$inst getRegion]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan]
  }
  [$scan_flop findITerm SI] connect [$output getNet]
  incr swapped
}

# Tie each clock gate's test enable to scan_en, so that every gated flop
# shifts. Synthesis leaves the gates that it inserts with SE tied low.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend ties [$driver getInst]
      }
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

# Remove the tie cells that now drive nothing
set removed 0
foreach tie [lsort -unique $ties] {
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    error "clock gate test enable driven by [$tie getName] ([[$tie getMaster] getName]), not a tie cell"
  }
  set output [lindex [$tie getITerms] 0]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $tie
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "Tied $gates clock gate test enables to scan_en, removed $removed tie cells"
global_connect

# Report the swap and the flops left out
puts "Swapped $swapped flops for scan flops"
puts "Left out of scan: [llength $kept] sequential cells"
set report [open $build/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "clock_gates_to_scan_en $gates"
foreach cell $kept {
  puts $report "kept $cell"
}
close $report

write_db $::env(OUT_DB)
