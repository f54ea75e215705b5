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
