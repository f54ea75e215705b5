include = "signoff/mayfly_ssu.common.toml"
design = "design.json"

# Build folders, which make passes by -D when it builds elsewhere
[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/mayfly_ssu/synth.v"
def = "$layout_dir/mayfly_ssu/final.def"
gds = "$layout_dir/mayfly_ssu/final.gds"

# Area and power of release 1.4 (design plan, Area and power of release 1.4).
# The power is the block's: the top's own cells, the eight partitions and
# the SRAMs.
[[goal]]
figure = "power_mw"
max = 130

[[goal]]
figure = "cell_area_um2"
max = 6000
