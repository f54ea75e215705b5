include = "signoff/mayfly_ssu.common.toml"
design = "$eco_dir/design.json"

# Build folders, which make passes by -D when it builds elsewhere
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/mayfly_ssu/synth.v"
def = "$layout_dir/mayfly_ssu_eco/final.def"
gds = "$layout_dir/mayfly_ssu_eco/final.gds"

# Release 1.2's routed top, which the ECO changes only where its patch does
[frozen]
start = "$layout_dir/mayfly_ssu/final.def"
keep = ["pins", "outline", "placement"]
except = ["_35455_", "_35454_", "_35453_", "_35452_", "_35451_", "_35450_", "_35449_", "_35448_", "_35442_", "_35441_", "_35440_", "_35439_", "_35437_", "_35435_", "_35434_", "_35433_", "_35431_", "_35430_"]
reason = "the cells of the old read data cones of u_register_block.rdata_q[0], [1], [3] and [4], which drive nothing once those flops take the patch's cones, are swept"

# Goals of the ECO, from its patch (scripts/eco_patch.py on release 1.2's
# netlist and the patched RTL's, and the nets whose pins the patch stage
# changes): 43 gates and 2 scan flops added, 18 gates swept, 108 nets with
# changed pins. No cell may move. Threshold swaps of the same footprint,
# which the routed timing decides, are recorded but not bounded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "nets_rerouted"
max = 108

[[goal]]
figure = "cells_resized"
