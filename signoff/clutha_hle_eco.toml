include = ["signoff/clutha_hle.limits.toml", "signoff/clutha_hle.sources.toml", "signoff/clutha_hle.block.toml"]
name = "clutha_hle"
# the frozen design's sources with release 1.2's source patch applied (make eco-sources)
design = "$build/design.json"

[vars]
build = "build/eco"
base = "build/clutha_hle"

# synth is the changed RTL's own synthesis, which builds no layout
[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Release 1.2 changes metal and vias only, on spare cells that release 1.1 placed for it.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.2 is a metal-only change on release 1.1's final database"

# the change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 24 nets that the spare-cell patch touches, and no other
[[goal]]
figure = "nets_rerouted"
max = 24
