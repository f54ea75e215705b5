# Top level power grid

source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN_DB)

# Connect every supply pin, the partitions' and SRAMs' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and M5 straps in the top's own rows, and the mesh from M6 to M9
# over the whole die; M9 carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing \
  -pitch $core_strap_pitch -offset 1.2
foreach {layer width spacing pitch offset} $upper_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts between the upper straps, because the default arrays break
# the kit's via spacing rules on V6 and V8
foreach {lower upper} {M6 M7 M7 M8 M8 M9} {
  if {[dict exists $via_cut_pitch $lower]} {
    set pitch [dict get $via_cut_pitch $lower]
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# Lay wider straps over each partition, in place of the upper straps there,
# join its M5 supply pins from the M6 straps that cross them, and join those
# up to the die's M8
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks
foreach {layer width spacing pitch offset} $partition_straps {
  add_pdn_stripe -grid partitions -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid partitions -layers {M5 M6}
foreach {lower upper} {M6 M7 M7 M8} {
  if {[dict exists $via_cut_pitch $lower]} {
    set pitch [dict get $via_cut_pitch $lower]
    add_pdn_connect -grid partitions -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
  } else {
    add_pdn_connect -grid partitions -layers [list $lower $upper]
  }
}

# Cross each SRAM's M4 supply pins with M5 straps up to M6
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
# Keep the straps of the layers in strap_gap_layers off a band along each
# partition's north edge while the grid is laid. The top's wires come down to
# the partition's pins there on M7, and with M7 straps every 5.4 um detailed
# routing left 55 shorts in that band over the two partitions nearest the
# notch. M6 keeps off it too, since the partitions' M6 straps are closer.
set gap_blockages {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $strap_gap_band gap_below gap_above
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} {
    continue
  }
  set box [$inst getBBox]
  foreach layer $strap_gap_layers {
    lappend gap_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [expr {[$box yMax] - round($gap_below * $dbu)}] \
      [$box xMax] [expr {[$box yMax] + round($gap_above * $dbu)}]]
  }
}
pdngen
foreach blockage $gap_blockages {
  odb::dbObstruction_destroy $blockage
}

check_supplies 0
write_db $::env(OUT_DB)
