include = "signoff/babbitt_mbe.limits.toml"
design = "designs/babbitt_mbe.json"
patience = 4

[files]
synth = "build/babbitt_mbe/1_synth.v"
odb = "build/babbitt_mbe/4_place.odb"
gds = "build/babbitt_mbe/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mbe_instant"
lef = "build/mbe_instant/views/mbe_instant.lef"
gds = "build/mbe_instant/6_final.gds"
lib = { slow = "build/mbe_instant/views/mbe_instant_slow.lib", fast = "build/mbe_instant/views/mbe_instant_fast.lib", typical = "build/mbe_instant/views/mbe_instant_typ.lib" }
