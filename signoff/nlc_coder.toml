include = "signoff/nlc_coder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nlc_coder/1_synth.v"
odb = "build/nlc_coder/6_final.odb"
gds = "build/nlc_coder/6_final.gds"

# The platform's copy of this view gives A_DOUT an unusable capacitance
# limit, so the kit's own Liberty is named.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nlc_coder_common.sdc", "constraints/nlc_coder_func.sdc", "constraints/nlc_coder_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_coder_common.sdc", "constraints/nlc_coder_shift.sdc", "constraints/nlc_coder_crossings.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops in synthesis and the chains are stitched by location after placement"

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
