{
 "top": "nlc_coder",
 "files": [
  "rtl/nlc_coder.v",
  "rtl/nlc_commit.v",
  "rtl/nlc_input.v",
  "rtl/nlc_lane.v",
  "rtl/nlc_lane_coder.v",
  "rtl/nlc_lane_divide.v",
  "rtl/nlc_lane_divide_byte.v",
  "rtl/nlc_lane_quantize.v",
  "rtl/nlc_lane_size.v",
  "rtl/nlc_linebuf.v",
  "rtl/nlc_outfifo.v",
  "rtl/nlc_packer.v",
  "rtl/nlc_rate.v",
  "rtl/nlc_regs.v",
  "rtl/nlc_reset_sync.v",
  "rtl/nlc_skid.v",
  "rtl/nlc_sync.v",
  "rtl/ihp/nlc_clock_gate.v",
  "rtl/ihp/nlc_sram_sp1024x64.v",
  "rtl/ihp/nlc_sram_tp1024x32.v"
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
   "tb/nlc_ahb_monitor.sv",
   "tb/nlc_coder_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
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
   "+test=downlink",
   "+test=resync"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/nlc_model.py",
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
   "constraints/nlc_coder_crossings.sdc"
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
