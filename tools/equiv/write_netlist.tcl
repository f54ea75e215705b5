# Netlist of a layout database

read_db $::env(IN_DB)

# Leave out cells that have supply pins alone, such as taps and fillers
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
puts "Left out of the netlist: [llength $physical_cells] cell types without signal pins"

write_verilog -remove_cells $physical_cells $::env(OUT_NETLIST)
