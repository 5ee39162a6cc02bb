include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/synth.v"
odb = "build/corr_tile/final.odb"
gds = "build/corr_tile/final.gds"
