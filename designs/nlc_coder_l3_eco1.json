{
 "top": "nlc_coder_l3",
 "files": [
  "build/nlc_coder_l3_eco1/src/rtl/nlc_coder.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_commit.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_input.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_lane.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_lane_coder.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_lane_divide.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_lane_divide_byte.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_lane_quantize.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_lane_size.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_linebuf.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_outfifo.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_packer.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_rate.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_regs.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_reset_sync.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_skid.v",
  "build/nlc_coder_l3_eco1/src/rtl/nlc_sync.v",
  "build/nlc_coder_l3_eco1/src/rtl/ihp/nlc_clock_gate.v",
  "build/nlc_coder_l3_eco1/src/rtl/ihp/nlc_sram_sp1024x64.v",
  "build/nlc_coder_l3_eco1/src/rtl/ihp/nlc_sram_tp1024x32.v",
  "build/nlc_coder_l3_eco1/src/rtl/l3/nlc_coder_l3.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 9.708,
   "target_ns": 9.708
  },
  {
   "port": "clk_fabric",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "clk_dl",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_dl_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "nlc_coder_tb",
  "files": [
   "build/nlc_coder_l3_eco1/src/tb/nlc_ahb_monitor.sv",
   "build/nlc_coder_l3_eco1/src/tb/nlc_coder_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/nlc_coder_l3_eco1/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=wrap",
   "+test=throttle",
   "+test=resets",
   "+test=markers",
   "+test=ahb",
   "+test=bubbles",
   "+test=nears",
   "+test=mixed",
   "+test=surge",
   "+test=fallback +then=fallback_resets",
   "+test=downlink +then=resync"
  ],
  "defines": [
   "NLC_CODER_L3"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/nlc_coder_l3_eco1/src/model/nlc_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_2P_1024x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/nlc_coder_common.sdc",
   "constraints/nlc_coder_func.sdc",
   "constraints/nlc_coder_l3_eco1_crossings.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Low Complexity Image Compression Solution for Onboard Space Applications",
   "FPGA Implementation of JPEG-LS Remote Sensing Image Coding Algorithm"
  ]
 }
}
