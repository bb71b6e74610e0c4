include = "signoff/dbf.limits.toml"
design = "design.json"

[files]
synth = "build/dbf/synth.v"
odb = "build/dbf/final.odb"
gds = "build/dbf/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_shift.sdc"]
