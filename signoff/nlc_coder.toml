include = "signoff/nlc_coder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nlc_coder/1_synth.v"
odb = "build/nlc_coder/6_final.odb"
gds = "build/nlc_coder/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nlc_coder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_coder_shift.sdc"]
