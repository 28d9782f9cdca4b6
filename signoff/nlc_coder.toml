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

[[coverage.exclude]]
module = "nlc_lane"
text = ["5'd27: run_bits_s0", "5'd28: run_bits_s0", "5'd29: run_bits_s0", "5'd30: run_bits_s0", "default: run_bits_s0"]
reason = "RUNindex never exceeds 26: a run ends at pixel 511 and its segment count starts at 0 on each line, so a segment holds at most 512 matches, never the 1024 that J[26] = 10 needs"

[[coverage.exclude]]
module = "nlc_input"
text = ["default: state_next = WAIT"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "nlc_commit"
text = ["if (step != 10'd1023)"]
reason = "busy falls at the last step of a copy or an initialization, far below 1023, so the step counter never saturates while busy"
