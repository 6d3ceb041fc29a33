include = "signoff/mbe_instant.limits.toml"
design = "designs/mbe_instant.json"

[files]
synth = "build/mbe_instant/1_synth.v"
odb = "build/mbe_instant/4_place.odb"
gds = "build/mbe_instant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
