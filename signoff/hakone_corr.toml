include = "signoff/hakone_corr.limits.toml"
design = "design.json"

[files]
synth = "build/hakone_corr/synth.v"
odb = "build/hakone_corr/final.odb"
gds = "build/hakone_corr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/views/corr_tile.lef"
gds = "build/corr_tile/final.gds"
lib = { slow = "build/corr_tile/views/corr_tile_slow.lib", fast = "build/corr_tile/views/corr_tile_fast.lib" }
