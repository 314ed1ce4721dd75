include = ["signoff/clutha_hle.limits.toml", "signoff/clutha_hle.sources.toml", "signoff/clutha_hle.block.toml"]
design = "design.json"

# the build folder of the flow; -D build=... judges another run's files
[vars]
build = "build/clutha_hle"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"
