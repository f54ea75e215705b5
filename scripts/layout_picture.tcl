# Layout picture of a placed DEF

# doc/layout_grid.png is drawn by this script, with SHOW_WIRES=1, from the
# final DEF of run release-5, with `make readme-pictures PICTURE_LAYOUT=DIR`,
# where DIR is that run's layout folder. A missing DEF stops read_def with
# ORD-0003 and exit 1 (seen once with a wrong DEF path).

# Read the kit's views, those of the SRAMs and blocks in use, and the DEF
set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_folder/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat [glob -nocomplain $lef_folder/fakeram*.lef $lef_folder/fakeregfile*.lef] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the outline and the macros without wires, pins, tracks or the supply
# grid, which hide the macro outlines at this size; SHOW_WIRES=1 draws the
# routed wires and the grid too
set controls {Nets/* Layers/* Tracks/* {Shape Types/*}}
if {[info exists ::env(SHOW_WIRES)] && $::env(SHOW_WIRES)} {
  set controls {Tracks/*}
}
set options {}
foreach control $controls {
  lappend options -display_option [list $control false]
}

# Draw the longer side with 1600 pixels, or as many as PICTURE_PIXELS gives
set pixels 1600
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set longer [expr {max([$die dx], [$die dy]) / double($dbu)}]
save_image -resolution [expr {$longer / double($pixels)}] {*}$options $::env(PICTURE)
puts "Wrote $::env(PICTURE)"
