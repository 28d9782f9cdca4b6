include = "signoff/nlc_coder_l3.limits.toml"
design = "designs/nlc_coder_l3_eco1.json"
patience = 6

[files]
synth = "build/nlc_coder_l3_eco1/1_synth.v"
odb = "build/nlc_coder_l3_eco1/6_final.odb"
gds = "build/nlc_coder_l3_eco1/6_final.gds"

# A metal-only change on the base's routed database
[frozen]
start = "build/nlc_coder_l3/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "revision 2 is made on the base's spare cells after tape-out, so the cells, the fill and every layer below Metal1 stay as they are, and only Metal1 to TopMetal1 and their vias may change; TopVia2 and TopMetal2 belong to the chip and stay empty"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The platform's copy of this view gives A_DOUT an unusable capacitance
# limit, so the kit's own Liberty is named.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nlc_coder_common.sdc", "constraints/nlc_coder_func.sdc", "constraints/nlc_coder_l3_eco1_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_coder_common.sdc", "constraints/nlc_coder_shift.sdc", "constraints/nlc_coder_l3_eco1_crossings.sdc"]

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

# Netlist structure

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field at these bits and the identifier 0x4E4C4302 has 0 there, so they always read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, and no writable field lies above bit 19"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["core.output_fifo.pointer_sync[*].read_to_write.d_reg", "core.output_fifo.pointer_sync[*].write_to_read.d_reg", "core.registers.core_wants_reg", "core.registers.settings_ack_reg", "core.registers.settings_request_reg", "core.registers.status_ack_reg", "core.registers.status_request_reg"]
reason = "FIFO pointers in Gray code, one bit a synchronizer; request and acknowledge levels of the four-phase settings and status handshakes, and the core's request for the settings after its reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "the core reset asserts at once and is released through a two-flop synchronizer in the core domain, and through the FIFO's own synchronizers in both of its domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dl_n"]
reason = "the downlink reset resets both sides of the FIFO, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core.registers.shadow_*"]
reason = "the shadow set stays unchanged from APPLY until the core's acknowledge returns, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core.registers.hold_*", "spare_s08_r01_flop_a"]
reason = "the status hold set, hold_fallback included, stays unchanged from the core's request until the fabric's acknowledge returns, and the fabric takes it only on the synchronized request; hold_fallback is the spare flop spare_s08_r01_flop_a, which keeps its name"
